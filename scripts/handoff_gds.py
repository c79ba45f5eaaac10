import re
import sys

import klayout.db as db


def outline(lef_path, level):
    """Width and height in um of the level's MACRO in its LEF."""
    text = open(lef_path).read()
    found = re.search(rf"^MACRO {re.escape(level)}\b.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.S | re.M)
    if not found:
        sys.exit(f"error: {lef_path} gives no SIZE for {level}")
    return float(found.group(1)), float(found.group(2))


def main():
    level, gds_path, lef_path, *blocks = sys.argv[1:]
    layout = db.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        sys.exit(f"error: {gds_path} not readable: {error}")

    # TOP CELL
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        sys.exit(f"error: {gds_path} has top cells {tops}, not {level} alone")
    top = layout.cell(level)
    box = top.dbbox()
    if box.empty():
        sys.exit(f"error: {level} in {gds_path} holds no shape")

    # OUTLINE
    # The layout may stand inside its outline (no shape on the edge), never beyond it.
    width, height = outline(lef_path, level)
    if box.left < -0.001 or box.bottom < -0.001 or box.right > width + 0.001 or box.top > height + 0.001:
        sys.exit(f"error: {level} spans {box}, beyond its LEF outline {width} x {height} um")

    # CELL LAYOUTS
    # The kit ships no layout for its SRAM views, which stay empty black boxes.
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith("fakeram"))
    if empty:
        sys.exit(f"error: cells without a layout in {gds_path}: {' '.join(empty[:5])}")
    children = {layout.cell(index).name for index in top.each_child_cell()}
    absent = [block for block in blocks if block not in children]
    if absent:
        sys.exit(f"error: {gds_path} lacks the partitions {' '.join(absent)}")
    print(f"GDS {level}: {layout.cells()} cells, {box.width():.3f} x {box.height():.3f} um within {width} x {height} um")


if __name__ == "__main__":
    main()
