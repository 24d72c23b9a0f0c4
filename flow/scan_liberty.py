#!/usr/bin/env python3
"""Make the flow's run-time copy of the ASAP7 Liberty directory.

The kit's sequential Liberty has no test_cell groups, so the stock stitcher
finds no scan flops in it.  The copy adds one to every SDFH and SDFL cell;
every other file is linked to the kit's.
"""
import argparse
import os
import re
import sys

SCAN_CELL = re.compile(r"^\s*cell\s*\(\s*(SDF[HL]x\d+_ASAP7_75t_\w+)\s*\)")
CLOCK = {"SDFH": "CLK", "SDFL": "!CLK"}

TEST_CELL = """    test_cell () {{
      pin (D) {{
        direction : input;
      }}
      pin (SI) {{
        direction : input;
        signal_type : test_scan_in;
      }}
      pin (SE) {{
        direction : input;
        signal_type : test_scan_enable;
      }}
      pin (CLK) {{
        direction : input;
      }}
      ff (IQN,IQNN) {{
        clocked_on : "{clock}";
        next_state : "!D";
      }}
      pin (QN) {{
        direction : output;
        function : "IQN";
        signal_type : test_scan_out_inverted;
      }}
    }}
"""


def add_test_cells(text):
    lines = text.splitlines(keepends=True)
    out = []
    current = None
    added = 0
    for line in lines:
        match = SCAN_CELL.match(line)
        if match:
            current = match.group(1)
        elif current and line.rstrip() == "  }":
            out.append(TEST_CELL.format(clock=CLOCK[current[:4]]))
            added += 1
            current = None
        out.append(line)
    if current:
        raise ValueError(f"cell {current} has no closing brace at indent 2")
    return "".join(out), added


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kit_dir", help="the platform's lib/NLDM folder")
    parser.add_argument("out_dir")
    args = parser.parse_args()

    os.makedirs(args.out_dir, exist_ok=True)
    for name in sorted(os.listdir(args.kit_dir)):
        source = os.path.join(args.kit_dir, name)
        target = os.path.join(args.out_dir, name)
        if os.path.lexists(target):
            os.remove(target)
        if re.match(r"asap7sc7p5t_SEQ_\w+\.lib$", name):
            with open(source) as handle:
                text, added = add_test_cells(handle.read())
            if added != 8:
                sys.exit(f"{name}: expected 8 SDFH/SDFL cells, found {added}")
            with open(target, "w") as handle:
                handle.write(text)
        else:
            os.symlink(os.path.abspath(source), target)


if __name__ == "__main__":
    main()
