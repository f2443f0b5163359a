#!/usr/bin/env python3
# ----------------------------------------------------------------
# mask_compare.py
# Layer XOR of two GDS files for a metal-only release
# ----------------------------------------------------------------

import argparse
import os
import re
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

TOP = "umtata_rpi"
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout")

# ----------------------------------------------------------------
# Free layers
# ----------------------------------------------------------------

# A metal-only fix may change M1 to M5 and V1 to V4 on every datatype
# that the layer map gives them. Every other layer is held.
METAL_DATATYPES = (0, 2, 3, 4, 251)
VIA_DATATYPES = (0, 4, 251)
FREE_METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50}
FREE_VIAS = {"V1": 21, "V2": 25, "V3": 35, "V4": 45}

FREE = {}
for name, number in FREE_METALS.items():
    FREE.update({(number, datatype): name for datatype in METAL_DATATYPES})
for name, number in FREE_VIAS.items():
    FREE.update({(number, datatype): name for datatype in VIA_DATATYPES})

# The DEF reader puts the placement blockages of the routed DEF on a
# layer that the platform's map names but gives no number, and numbers
# it 31/0 when the GDS is written. It is held like the base layers.
EXTRA_LAYERS = {(31, 0): "PLACEMENT_BLK"}

PURPOSES = ("drawing", "pin", "label", "net", "blockage")
LYP_NAME = re.compile(r"^\s*(\d+)\s*/\s*(\d+)\s+(\S.*?)\s*$")
LYP_SOURCE = re.compile(r"^(\d+)/(\d+)(@\d+)?$")
LYT_ENTRY = re.compile(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'")


class CompareError(Exception):
    pass


# ----------------------------------------------------------------
# Layer map
# ----------------------------------------------------------------

def layer_token(words):
    if len(words) == 2 and words[1].lower() in PURPOSES:
        return f"{words[0]}.{words[1].lower()}"
    return "_".join(words)


def read_layer_map(lyp_path, lyt_path):
    """Names by (layer, datatype): the layer properties first, then the LEF/DEF map."""
    names = {}
    try:
        root = ElementTree.parse(lyp_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"cannot read layer properties {lyp_path}: {error}")
    for entry in root.iter("properties"):
        source = LYP_SOURCE.match((entry.findtext("source") or "").strip())
        if not source:
            continue
        key = (int(source.group(1)), int(source.group(2)))
        label = LYP_NAME.match(entry.findtext("name") or "")
        if label and (int(label.group(1)), int(label.group(2))) == key:
            names.setdefault(key, layer_token(label.group(3).split()))

    try:
        with open(lyt_path) as handle:
            technology = handle.read()
    except OSError as error:
        raise CompareError(f"cannot read technology {lyt_path}: {error}")
    for layer_map in re.findall(r"<layer-map>(.*?)</layer-map>", technology, re.S):
        for name, layer, datatype in LYT_ENTRY.findall(layer_map):
            names.setdefault((int(layer), int(datatype)), name)

    if not names:
        raise CompareError(f"no layers in {lyp_path} or {lyt_path}")
    for key, name in EXTRA_LAYERS.items():
        names.setdefault(key, name)

    # The free table must agree with the map, to catch a map of another kit
    for key, metal in FREE.items():
        if key in names and names[key].split(".")[0] != metal:
            raise CompareError(f"layer map names {key[0]}/{key[1]} {names[key]}, the free table {metal}")
    return names


# ----------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------

class Side:
    def __init__(self, path, top_name):
        self.path = path
        if not os.path.isfile(path):
            raise CompareError(f"no file {path}")
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise CompareError(f"cannot read {path}: {error}")
        self.top = self.layout.cell(top_name)
        if self.top is None:
            raise CompareError(f"{path} has no cell {top_name}")

        # Layers with shapes or texts under the top cell
        self.layers = {}
        self.indexes = {}
        self.text_layers = set()
        cells = [self.top] + [self.layout.cell(index) for index in self.top.called_cells()]
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            key = (info.layer, info.datatype)
            if info.layer < 0 or info.datatype < 0:
                raise CompareError(f"{path} holds layer {info} without a GDS number")
            if not self.top.begin_shapes_rec(index).at_end():
                self.layers[key] = index
            if any(next(iter(cell.shapes(index).each(db.Shapes.STexts)), None) is not None for cell in cells):
                self.text_layers.add(key)
            self.indexes[key] = index

    def layer_index(self, key):
        if key not in self.indexes:
            self.indexes[key] = self.layout.layer(key[0], key[1])
        return self.indexes[key]

    def texts(self, key):
        if key not in self.text_layers:
            return Counter()
        flat = db.Texts(self.top.begin_shapes_rec(self.indexes[key]))
        return Counter((text.string, text.x, text.y) for text in flat.each())

    def black_boxes(self):
        """Placements of empty cells below the top cell."""
        top_index = self.top.cell_index()
        memo = {}

        def placements(cell_index):
            if cell_index == top_index:
                return [db.ICplxTrans()]
            if cell_index not in memo:
                memo[cell_index] = []
                for parent in self.layout.cell(cell_index).each_parent_inst():
                    for upper in placements(parent.parent_cell_index()):
                        for element in parent.inst().each_cplx_trans():
                            memo[cell_index].append(upper * element)
            return memo[cell_index]

        found = Counter()
        for cell in self.layout.each_cell():
            if cell.is_empty() and cell.cell_index() != top_index:
                for trans in placements(cell.cell_index()):
                    found[(cell.name, str(trans))] += 1
        return found


# ----------------------------------------------------------------
# XOR
# ----------------------------------------------------------------

def xor_layers(reference, layout, keys, threads, tile_um):
    processor = db.TilingProcessor()
    processor.dbu = reference.layout.dbu
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    results = {}
    for number, key in enumerate(keys):
        processor.input(f"a{number}", reference.layout, reference.top.cell_index(), reference.layer_index(key))
        processor.input(f"b{number}", layout.layout, layout.top.cell_index(), layout.layer_index(key))
        results[key] = db.Region()
        processor.output(f"x{number}", results[key])
        processor.queue(f"_output(x{number}, a{number} ^ b{number})")
    processor.execute("mask compare")
    return {key: region.merged() for key, region in results.items()}


def text_difference(reference, layout, key):
    before = reference.texts(key)
    after = layout.texts(key)
    return sum(((before - after) + (after - before)).values()), sum(before.values())


# ----------------------------------------------------------------
# Report
# ----------------------------------------------------------------

def write_report(path, lines):
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if path:
        with open(path, "w") as handle:
            handle.write(text)


def compare(args, lines):
    start = time.time()
    names = read_layer_map(args.lyp, args.lyt)
    reference = Side(args.reference, args.top)
    layout = Side(args.layout, args.top)
    dbu = reference.layout.dbu
    if abs(layout.layout.dbu - dbu) > 1e-12:
        raise CompareError(f"database units differ: {dbu} um against {layout.layout.dbu} um")
    read_time = time.time() - start

    keys = sorted(set(reference.layers) | set(layout.layers))
    lines.append(f"mask_compare: layer map {args.lyp}, {args.lyt}")
    lines.append(f"mask_compare: top {args.top}, dbu {dbu} um, {len(keys)} layers, "
                 f"{args.threads} threads, tiles of {args.tile_um:g} um")

    start = time.time()
    xor = xor_layers(reference, layout, keys, args.threads, args.tile_um)
    xor_time = time.time() - start

    start = time.time()
    texts = {key: text_difference(reference, layout, key) for key in keys}
    boxes_before = reference.black_boxes()
    boxes_after = layout.black_boxes()
    text_time = time.time() - start

    # Layer table
    header = f"{'state':<6} {'layer':<16} {'gds':<8} {'class':<5} {'xor_um2':>12} {'shapes':>7} {'texts':>7}  note"
    lines += ["", header, "-" * len(header)]
    failed = []
    changed = []
    for key in keys:
        name = names.get(key, "unknown")
        kind = "free" if key in FREE else "held" if key in names else "-"
        region = xor[key]
        area = region.area() * dbu * dbu
        shapes = region.count()
        text_changes, text_count = texts[key]
        notes = []
        if key not in names:
            notes.append("not in the layer map")
        if key not in reference.layers:
            notes.append("in the layout only")
        if key not in layout.layers:
            notes.append("in the reference only")
        misplaced = bool(notes)
        differs = shapes > 0 or text_changes > 0
        if differs:
            notes.append(f"{text_changes} of {text_count} texts differ" if text_changes else "geometry differs")
        if misplaced or (differs and kind == "held"):
            state = "FAIL"
            failed.append(f"{name} ({key[0]}/{key[1]})")
        elif differs:
            state = "diff"
            changed.append(f"{name} ({key[0]}/{key[1]})")
        else:
            state = "same"
        lines.append(f"{state:<6} {name:<16} {f'{key[0]}/{key[1]}':<8} {kind:<5} {area:>12.6f} {shapes:>7} "
                     f"{text_changes:>7}  {'; '.join(notes)}".rstrip())

    # Black boxes
    moved = sum(((boxes_before - boxes_after) + (boxes_after - boxes_before)).values())
    cells = sorted({name for name, _ in boxes_before} | {name for name, _ in boxes_after})
    state = "FAIL" if moved else "same"
    lines += ["", f"{state:<6} black boxes ({', '.join(cells) or 'none'}): {sum(boxes_before.values())} placed "
              f"in the reference, {sum(boxes_after.values())} in the layout, {moved} placements differ"]
    if moved:
        failed.append("black-box placement")

    total = read_time + xor_time + text_time
    lines += ["", f"mask_compare: read {read_time:.1f} s, xor {xor_time:.1f} s, texts and black boxes "
              f"{text_time:.1f} s, total {total:.1f} s"]
    free_note = f"free layers changed: {', '.join(changed)}" if changed else "no free layer changed"
    if failed:
        lines.append(f"mask_compare: FAIL, {', '.join(failed)}; {free_note}")
        return 1
    lines.append(f"mask_compare: PASS, every held layer unchanged; {free_note}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Layer XOR of two GDS files for a metal-only release")
    parser.add_argument("--reference", required=True, help="GDS of the base release")
    parser.add_argument("--layout", required=True, help="GDS of the metal-only release")
    parser.add_argument("--top", default=TOP)
    parser.add_argument("--lyp", default=os.path.join(PLATFORM, "asap7.lyp"), help="platform layer properties")
    parser.add_argument("--lyt", default=os.path.join(PLATFORM, "asap7.lyt"), help="platform technology")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile-um", type=float, default=25.0)
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()

    lines = [f"mask_compare: reference {args.reference}", f"mask_compare: layout    {args.layout}"]
    try:
        status = compare(args, lines)
    except CompareError as error:
        lines.append(f"mask_compare: FAIL, {error}")
        status = 1
    except Exception:
        lines += traceback.format_exc().rstrip().splitlines()
        lines.append("mask_compare: FAIL, the comparison stopped on an error")
        status = 1
    write_report(args.out, lines)
    return status


if __name__ == "__main__":
    sys.exit(main())
