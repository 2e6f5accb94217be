# The block rke, over four hardened rke_column partitions

include = "signoff/rke.limits.toml"
design = "designs/rke.json"

# every tool gets twice its time-out on this large block
patience = 2

[files]
synth = "build/rke/1_synth.v"
def = "build/rke/6_final.def"
gds = "build/rke/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rke_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rke_shift.sdc"]

# SRAMs of the current memory release, with models that write plainly where the kit's OR the writes
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# the partition, hardened once and placed four times
[[macro]]
name = "rke_column"
lef = "build/rke_column/views/rke_column.lef"
gds = "build/rke_column/6_final.gds"
lib = { slow = "build/rke_column/views/rke_column_slow.lib", typical = "build/rke_column/views/rke_column_typical.lib", fast = "build/rke_column/views/rke_column_fast.lib" }

# clocks, resets and the scan enable take the same driver as the streams
[[timing.port]]
name = ["clk", "pclk", "rst_n", "presetn", "scan_en"]
driver = "BUFx4_ASAP7_75t_L"

# scan ports, a fifth of their chain clock's period outside in shift, 1% with scan off, where they
# carry nothing of the function
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 1.0]
output_pct = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# shift mode keeps the functional budgets of the streams and the APB
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.29]
output_ns = [0.0, 0.29]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["key_*", "off_*"]
modes = ["shift"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both reset pins are asynchronous and enter only their two-flop synchronizers, which have no reset of their own"

# APB handshake levels
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_q"]
reason = "the request level of the four-phase handshake, from pclk to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.acknowledge_q"]
reason = "the acknowledge level of the four-phase handshake, from clk to pclk"

# data held across the handshake
[[crossing]]
scheme = "qualified"
from = ["u_apb.address_q", "u_apb.write_data_q", "u_apb.write_q"]
reason = "the access is held on the pclk side while the request is up, and the core side uses it only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_apb.response_data_q", "u_apb.response_error_q"]
reason = "the response is written as the acknowledge rises and held until the request falls, and the pclk side takes it only after the synchronized acknowledge"

# scan stitched in layout, with the enable held low in functional mode
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after the first placement, while the RTL ties scan_out low"

# APB write data above the registers' widths
[[allow]]
what = "unread_input"
names = ["pwdata[8]", "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "every writable register field lies in bits 7 to 0 (COLUMN, CONTROL and STATUS), so the upper 24 bits of the 32-bit APB write data are never stored"
