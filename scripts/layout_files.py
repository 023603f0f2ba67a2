# Layout reading for KLayout checks

import os

import klayout.db as db


def read_layout(path, lef_files=(), layer_map=None):
    """Read a GDS or OASIS file, or a DEF with its technology LEF and the kit's layer map."""
    if not os.path.exists(path):
        raise OSError(f"no layout at {path}")
    options = db.LoadLayoutOptions()
    if path.endswith(".def"):
        if not lef_files or not layer_map:
            raise OSError("a DEF needs --lef and --layer-map")
        config = options.lefdef_config
        config.lef_files = list(lef_files)
        config.map_file = layer_map
        config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(path, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise OSError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def layer_region(layout, cell, layer, datatypes=None):
    """Merge every shape of one GDS layer, over the chosen datatypes, through the hierarchy."""
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == layer and (datatypes is None or info.datatype in datatypes):
            region += db.Region(cell.begin_shapes_rec(index))
    return region.merged()
