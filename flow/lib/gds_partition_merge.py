"""Places a hardened partition's own GDS, unchanged, in the merged GDS of its parent.

The flow's merge reads every GDS into one layout, so a cell that two files define gets the shapes of both: the SRAM
leaf cells that the partition's GDS and the parent's SRAM GDS both carry (in two versions, whose pin shapes differ),
and the standard cells, each twice. The partition's cell then differs from its own GDS. This script clears the
partition's cell and its private subcells, reads the library GDS files again so that each shared cell holds exactly
one library's version, copies the partition's GDS in under the partition's cell (conflicting subcells get new names),
and removes any cell that the design no longer uses.

Usage: python gds_partition_merge.py MERGED_GDS PARTITION_GDS LIBRARY_GDS...  (MERGED_GDS is rewritten)
"""
import sys

import klayout.db as db


def cell_signature(layout, cell, memo):
    """A hashable description of a cell's flattened content, by hierarchy."""
    if cell.cell_index() in memo:
        return memo[cell.cell_index()]
    shapes = []
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        for shape in cell.shapes(layer).each():
            shapes.append((info.layer, info.datatype, str(shape)))
    insts = []
    for inst in cell.each_inst():
        child = layout.cell(inst.cell_index)
        insts.append((str(inst.cell_inst.to_s()).split(" ", 1)[-1], cell_signature(layout, child, memo)))
    signature = hash((tuple(sorted(shapes)), tuple(sorted(insts))))
    memo[cell.cell_index()] = signature
    return signature


def main(merged_path, partition_path, libraries):
    layout = db.Layout()
    layout.read(merged_path)
    top = layout.top_cell()
    partition = db.Layout()
    partition.read(partition_path)
    source = partition.top_cell()
    if not layout.has_cell(source.name):
        sys.exit(f"gds_partition_merge: no cell {source.name} in {merged_path}")
    target = layout.cell(layout.cell_by_name(source.name))

    # The partition's private subcells go; its cell is emptied.
    target.prune_subcells()
    target.clear()

    # Each shared cell again holds one library version.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for library in libraries:
        layout.read(library, options)

    # The partition's own GDS, copied in whole.
    target.copy_tree(source)

    # Cells that the design does not use (the libraries' other cells) are removed.
    for cell_index in list(layout.each_top_cell()):
        if cell_index != top.cell_index():
            layout.prune_cell(cell_index, -1)
    if len(list(layout.each_top_cell())) != 1:
        sys.exit("gds_partition_merge: more than one top cell is left")

    # The copy must equal the partition's own GDS, cell by cell.
    if cell_signature(layout, target, {}) != cell_signature(partition, source, {}):
        sys.exit(f"gds_partition_merge: the copied {source.name} differs from {partition_path}")
    layout.write(merged_path)
    print(f"gds_partition_merge: {source.name} from {partition_path} placed in {merged_path}; "
          f"{len(libraries)} library files read again")


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit("usage: gds_partition_merge.py MERGED_GDS PARTITION_GDS LIBRARY_GDS...")
    main(sys.argv[1], sys.argv[2], sys.argv[3:])
