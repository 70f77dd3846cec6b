#!/usr/bin/env python3
import gzip
import os
import re
import subprocess
import sys


def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def clock_gates(paths):
    names = []
    for path in paths:
        text = liberty_text(path)
        for match in re.finditer(r"cell\s*\(\s*(\w+)\s*\)\s*\{", text):
            body = text[match.end():match.end() + 4000]
            if re.search(r"clock_gating_integrated_cell\s*:\s*\"?latch_posedge_precontrol", body.split("cell (")[0]):
                names.append(match.group(1))
    return names


# Yosys builds every cell with a function or a flip-flop group, but not the
# clock gates, whose latch is given as a state table. Those are written here.
CLOCK_GATE = """
module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enabled;
  always @(CLK or ENA or SE)
    if (!CLK)
      enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""


def main():
    output = sys.argv[1]
    libraries = sys.argv[2:]
    missing = [path for path in libraries if not os.path.exists(path)]
    if not libraries or missing:
        print("cell models: missing Liberty files %s" % " ".join(missing))
        return 1

    script = " ".join("read_liberty -ignore_miss_func %s;" % path for path in libraries)
    script += " write_verilog -noattr %s" % output
    result = subprocess.run(["yosys", "-q", "-p", script], env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        return result.returncode

    gates = clock_gates(libraries)
    if not gates:
        print("cell models: no clock gate found in the Liberty files")
        return 1
    with open(output, "a") as handle:
        for name in gates:
            handle.write(CLOCK_GATE.format(name=name))
    return 0


if __name__ == "__main__":
    sys.exit(main())
