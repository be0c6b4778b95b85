"""rcfe GDS merge"""

import os
import sys

import pya

# Variables given to KLayout with -rd
platform = platform_dir  # noqa: F821
layout_def = def_file  # noqa: F821
output = gds_file  # noqa: F821
design = "rcfe"

# Take the LEF/DEF options and layer map from the platform's technology,
# with this run's own LEF list in place of its relative one.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_64x64.lef",
    "fakeram7_256x32.lef",
)]
config.read_lef_with_def = False

# Read the routed layout
layout = pya.Layout()
layout.read(layout_def, options)
print(f"gds: read {layout_def}")

# Merge the cell layouts
# The macros have no layout of their own, so their LEF outlines stay.
for tag in ("R", "L", "SL"):
    cells_gds = os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds")
    layout.read(cells_gds)
    print(f"gds: merged {cells_gds}")

# Keep the top and what it uses
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no top cell {design}")
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Check that no standard cell was left empty
empty = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()]
if empty:
    print(f"gds: cells without layout: {' '.join(sorted(empty)[:10])}")

layout.write(output)
print(f"gds: wrote {output}")
