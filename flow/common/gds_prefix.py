"""Give a block's own GDS cells a prefix, so that they keep their shapes
when the block is merged into a level above.

The streamer makes a cell for each via that the block's DEF defines, named
as pdngen named it (VIA45_1_2_78_78, for one). A level above may have its
own via of the same name and other shapes, and the merge then joins the
two cells' shapes into one: the partition's 0.312 um M5 landing of
VIA45_1_2_78_78 appeared in the top's own 0.102 um stacks and shorted VDD,
VSS and two signal nets at the top's sign-off. Every cell of the block
other than its top cell and the kit's standard cells is renamed to
<block>_<name>.

usage: klayout -zz -rd in_gds=IN -rd out_gds=OUT -rd top=NAME -rd kit_gds="A B C" -r gds_prefix.py
"""
import pya

kit_names = set()
for path in kit_gds.split():  # noqa: F821 (klayout -rd)
    kit = pya.Layout()
    kit.read(path)
    kit_names.update(cell.name for cell in kit.each_cell())

layout = pya.Layout()
layout.read(in_gds)  # noqa: F821
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:  # noqa: F821
    raise RuntimeError(f"gds_prefix: top cells {tops}, expected [{top}]")  # noqa: F821

renamed = 0
for cell in list(layout.each_cell()):
    if cell.name == top or cell.name in kit_names:  # noqa: F821
        continue
    new_name = f"{top}_{cell.name}"  # noqa: F821
    if layout.has_cell(new_name):
        raise RuntimeError(f"gds_prefix: {new_name} exists already")
    cell.name = new_name
    renamed += 1
if renamed == 0:
    raise RuntimeError("gds_prefix: no cell of the block's own to rename")
layout.write(out_gds)  # noqa: F821
print(f"gds_prefix: {renamed} cells renamed with the prefix {top}_")  # noqa: F821
