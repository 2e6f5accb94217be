# The partition rke_column, tested where it stands by the block's testbench

include = "signoff/rke_column.limits.toml"
design = "designs/rke_column.json"

[files]
synth = "build/rke_column/1_synth.v"
def = "build/rke_column/6_final.def"
gds = "build/rke_column/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rke_column_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rke_column_shift.sdc"]

# SRAMs of the current memory release, with models that write plainly where the kit's OR the writes
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# Port budgets as shares of the period, from the block's floorplan, with their reasons in the SDC
[[timing.port]]
name = ["clk", "scan_en"]
driver = "BUFx4_ASAP7_75t_L"

# top registers to the partition
[[timing.port]]
name = ["rst_n", "column_config*", "feed_valid", "feed_data*", "feed_bytes*", "feed_kind*", "feed_beat_end", "feed_slice_end", "feed_batch_end", "feed_ahead", "feed_validity*"]
input_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"

# handshakes from the gather's logic
[[timing.port]]
name = ["seg_ready", "len_ready"]
input_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"

# partition registers to the top
[[timing.port]]
name = ["seg_valid", "seg_data*", "seg_bytes*", "seg_last", "seg_flag", "len_valid", "len_bytes*", "fault*"]
output_pct = [0.0, 70.0]
load_ff = 10

# handshake to the ingress's logic
[[timing.port]]
name = "feed_ready"
output_pct = [0.0, 50.0]
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# scan stitched in layout, with the enable held low in functional mode
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after the first placement, while the RTL ties scan_out low"
