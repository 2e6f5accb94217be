#!/usr/bin/env python3
"""Segment bytes that the four partitions deliver when the gather's windows never hold them back.

Works on a copy of rtl/, tb/ and designs/ in TREE, which it edits: every seg_ready and len_ready is tied high in
rke.sv, a counter prints each column's segment bytes every 200 cycles, and the bench's strings run
keeps only its four columns of 256-byte strings. Keys are then lost, so the run fails by design; only
the partitions' rate is read. Exits 1 if an edit finds nothing to change or no count is printed.
"""

import argparse
import json
import pathlib
import re
import subprocess
import sys

COUNTER = """  logic [3:0] probe_seg_ready;
  logic [3:0] probe_len_ready;
  longint probe_bytes [4];
  longint probe_cycle;
  initial begin
    for (int column = 0; column < 4; column++) probe_bytes[column] = 0;
    probe_cycle = 0;
  end
  assign seg_ready = 4'hf;
  assign len_ready = 4'hf;
  always @(posedge clk) begin
    probe_cycle <= probe_cycle + 1;
    for (int column = 0; column < 4; column++) if (seg_valid[column]) probe_bytes[column] += seg_bytes[column];
    if (probe_cycle % 200 == 0) $display("PROBE %0d %0d %0d %0d %0d", probe_cycle, probe_bytes[0], probe_bytes[1], probe_bytes[2], probe_bytes[3]);
  end

  rke_gather u_gather ("""


def edit(path, old, new):
    text = path.read_text()
    if old not in text:
        sys.exit(f"string_probe: {path} has no '{old[:40]}'")
    path.write_text(text.replace(old, new, 1))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("tree", type=pathlib.Path)
    args = parser.parse_args()
    top = args.tree / "rtl" / "rke.sv"
    bench = args.tree / "tb" / "rke_tb.sv"
    edit(top, "    .seg_ready(seg_ready),", "    .seg_ready(probe_seg_ready),")
    edit(top, "    .len_ready(len_ready),\n    .len_bytes(len_bytes),\n    .beat_valid",
         "    .len_ready(probe_len_ready),\n    .len_bytes(len_bytes),\n    .beat_valid")
    edit(top, "  rke_gather u_gather (", COUNTER)
    text = bench.read_text()
    start = text.find("    // escapes, nonzero first offsets")
    end = text.find("    // four string columns of 256-byte strings")
    if start < 0 or end < start:
        sys.exit("string_probe: the strings run has changed")
    bench.write_text(text[:start] + text[end:])

    sources = json.loads((args.tree / "designs" / "rke.json").read_text())["files"]
    sources += sorted(str(p.relative_to(args.tree)) for p in (args.tree / "tb" / "models").glob("*.sv"))
    sources += ["tb/rke_model_pkg.sv", "tb/rke_tb.sv"]
    subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-j", "4", "--top-module", "rke_tb",
                    "-o", "Vprobe"] + sources, cwd=args.tree, check=True, stdout=subprocess.DEVNULL)
    run = subprocess.run(["timeout", "300", "obj_dir/Vprobe", "+test=strings", "+keep_going", "+period_ns=0.714"],
                         cwd=args.tree, capture_output=True, text=True)
    samples = [tuple(int(v) for v in m.groups())
               for m in re.finditer(r"^PROBE (\d+) (\d+) (\d+) (\d+) (\d+)", run.stdout, re.M)]
    busy = [s for s in samples if 0 < sum(s[1:]) < samples[-1][1] * 4] if samples else []
    if len(busy) < 2:
        sys.exit("string_probe: no segment bytes counted")
    first, last = busy[0], busy[-1]
    cycles = last[0] - first[0]
    rates = [(last[c] - first[c]) / cycles for c in range(1, 5)]
    print(f"cycles {first[0]} to {last[0]}: " + ", ".join(f"column {c} {r:.1f}" for c, r in enumerate(rates))
          + f", together {sum(rates):.1f} segment bytes a cycle")


if __name__ == "__main__":
    main()
