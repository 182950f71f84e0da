#!/usr/bin/env python3
# ============================================================================
# stream_gds.py
# GDS of the routed design from its DEF
# ============================================================================

import argparse
import fnmatch
import os
import subprocess
import sys

import klayout.db as db

SETTINGS = ["design_name", "tech_lef", "cell_lefs", "macro_lefs", "layer_map_tech",
            "cell_gds", "macro_gds", "empty_cells"]


class StreamError(Exception):
    pass


def read_settings(path):
    script = (
        "source {%s}\n"
        "foreach name {%s} {\n"
        "  puts \"$name\\t[set $name]\"\n"
        "}\n" % (os.path.abspath(path), " ".join(SETTINGS))
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False)
    if result.returncode != 0:
        raise StreamError(f"settings {path} could not be read: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value.split()
    missing = [name for name in SETTINGS if name not in settings]
    if missing:
        raise StreamError(f"settings lack {', '.join(missing)}")
    return settings


def existing(paths):
    for path in paths:
        if not os.path.isfile(path):
            raise StreamError(f"no file {path}")
    return [os.path.abspath(path) for path in paths]


# ----------------------------------------------------------------------------
# DEF with the platform's layer map
# ----------------------------------------------------------------------------
# The technology file names its LEF files relative to the folder of the DEF,
# so the LEF files are given here by absolute path instead.
def read_def(def_file, settings):
    technology = db.Technology()
    technology.load(existing(settings["layer_map_tech"])[0])
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = existing(settings["tech_lef"] + settings["cell_lefs"] + settings["macro_lefs"])
    lefdef.read_lef_with_def = False
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False
    layout = db.Layout()
    layout.read(existing([def_file])[0], options)
    return layout


def stream(def_file, gds_file, settings):
    layout = read_def(def_file, settings)
    top_name = settings["design_name"][0]
    if not layout.has_cell(top_name):
        raise StreamError(f"the DEF holds no cell {top_name}")
    top = layout.cell(top_name)

    # Cell views from LEF give way to the cells' own layouts. Vias that the
    # DEF reader made stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for gds in existing(settings["cell_gds"] + settings["macro_gds"]):
        layout.read(gds)

    # ------------------------------------------------------------------------
    # Top cell and what it places
    # ------------------------------------------------------------------------
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top_name).copy_tree(top)

    empty = []
    for cell in result.each_cell():
        if cell.name == top_name or not cell.bbox().empty():
            continue
        if not any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in settings["empty_cells"]):
            empty.append(cell.name)
    if empty:
        raise StreamError(f"{len(empty)} cells have no layout: {', '.join(sorted(empty)[:10])}")

    # No time stamps, so that the same DEF always gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    result.write(gds_file, save)
    placed = sum(1 for _ in result.cell(top_name).each_inst())
    print(f"stream_gds: {gds_file} written, {placed} instances, "
          f"{sum(1 for _ in result.each_cell())} cells")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True, help="layout settings (Tcl)")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--out", required=True, help="GDS to write")
    args = parser.parse_args()
    try:
        stream(args.def_file, args.out, read_settings(args.settings))
    except (StreamError, RuntimeError) as error:
        print(f"stream_gds: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
