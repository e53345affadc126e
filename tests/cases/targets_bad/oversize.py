"""Deliberate test fault: writes a netlist with one standard cell more than the specification's cell limit allows.

The cells are RVT inverters, so only the cell count must fail.
"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import check_targets  # noqa: E402

cells = round(check_targets.PLANNED_CELLS * check_targets.CELL_MARGIN) + 1
out = sys.stdout
out.write("// deliberate test fault: one cell more than the cell limit\n")
out.write("module oversize (input a, output y);\n")
out.write(f"  wire [{cells}:0] n;\n")
out.write("  assign n[0] = a;\n")
for index in range(cells):
    out.write(f"  INVx1_ASAP7_75t_R u{index} (.A(n[{index}]), .Y(n[{index + 1}]));\n")
out.write(f"  assign y = n[{cells}];\n")
out.write("endmodule\n")
