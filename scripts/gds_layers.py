# Layer-by-layer comparison of two GDS files of bpu, release 1.1's against 1.2's
# $PYTHON_EXE scripts/gds_layers.py OLD.gds NEW.gds  (or GDS_OLD, GDS_NEW; GDS_TOP=bpu)

import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from concurrent.futures import ProcessPoolExecutor

import klayout.db as db

# Layers that a change in metal on M2 to M4 may touch. In the kit's layer map
# V1 joins M1 to M2 and V3 joins M3 to M4, so V1 to V3 are the vias under
# M4's top. V0 is left out because it joins M1 to the local interconnect
# (LIG, LISD) and exists only inside the kit's cells, so it is a base layer.
ALLOWED = ("M1", "M2", "M3", "M4", "V1", "V2", "V3")

started = time.time()


def fail(message):
    print(f"GDS LAYERS FAIL: {message}")
    sys.exit(1)


# Inputs
arguments = sys.argv[1:]
if len(arguments) not in (0, 2):
    fail("usage: gds_layers.py OLD.gds NEW.gds")
old_file, new_file = arguments or (os.environ.get("GDS_OLD", ""), os.environ.get("GDS_NEW", ""))
top_name = os.environ.get("GDS_TOP", "bpu")
for path in (old_file, new_file):
    if not os.path.isfile(path):
        fail(f"no GDS at '{path}'")

# Layer names from the kit's KLayout technology, read in place
technology_file = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/KLayout/asap7.lyt")
if not os.path.isfile(technology_file):
    fail(f"no layer map: no technology file at '{technology_file}'")
technology = ElementTree.parse(technology_file).getroot()
properties_file = os.path.join(os.path.dirname(technology_file), technology.findtext("layer-properties_file", ""))
if not os.path.isfile(properties_file):
    fail(f"no layer map: no layer properties at '{properties_file}'")

names = {}
for entry in ElementTree.parse(properties_file).getroot().iter("properties"):
    source = re.match(r"(\d+)/(\d+)", entry.findtext("source", ""))
    label = re.match(r"\s*(\d+)\s*/\s*(\d+)\s+(.*\S)", entry.findtext("name") or "")
    if source and label:
        if label.group(1, 2) != source.group(1, 2):
            fail(f"layer map entry '{label.group(0)}' has source {source.group(0)}")
        names[(int(source.group(1)), int(source.group(2)))] = label.group(3).split()

# The DEF reader's map names the layers that the properties leave blank (die area)
for definition in technology.iter("layer-map"):
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", definition.text or ""):
        names.setdefault((int(layer), int(datatype)), [name])
if not any(name[0] == "M5" for name in names.values()):
    fail(f"no layer map: no M5 in '{properties_file}'")

# Both layouts with their top cell
layouts = []
for path in (old_file, new_file):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        fail(f"no cell {top_name} in '{path}'")
    if top.bbox().empty():
        fail(f"cell {top_name} in '{path}' holds no shapes")
    print(f"{path}: {layout.cells()} cells, {top.child_instances()} instances in {top_name}, "
          f"top cells {' '.join(cell.name for cell in layout.top_cells())}")
    layouts.append((layout, top))
if layouts[0][0].dbu != layouts[1][0].dbu:
    fail(f"database units differ: {layouts[0][0].dbu} and {layouts[1][0].dbu}")
print(f"read in {time.time() - started:.1f} s")

# Merged shapes per layer
# Each layer's regions go into a deep shape store, so that the XOR works on
# the cell hierarchy (about a million cell instances) rather than on tens of
# millions of flat polygons. The result is that of a flat XOR. The layers
# are shared out between two forked processes, one thread each.
# One store per worker, made after the fork
stores = []


def compare(key):
    layer_started = time.time()
    if not stores:
        stores.append(db.DeepShapeStore())
    store = stores[0]
    regions = []
    texts = []
    for layout, top in layouts:
        index = layout.find_layer(*key)
        if index is None:
            regions.append(db.Region())
            texts.append(Counter())
            continue
        regions.append(db.Region(top.begin_shapes_rec(index), store))
        texts.append(Counter(str(text) for text in db.Texts(top.begin_shapes_rec(index)).each()))
    polygons = (regions[0] ^ regions[1]).count()
    changed_texts = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())

    name = " ".join(names.get(key, ["unknown"]))
    label = f"{key[0]}/{key[1]}"
    differs = bool(polygons or changed_texts)
    counts = f"{regions[0].count():>9} {regions[1].count():>9} {polygons:>7}"
    if texts[0] or texts[1]:
        counts += f" texts {sum(texts[0].values())} {sum(texts[1].values())} {changed_texts}"
    line = f"{label:<8} {name:<18} {'differs' if differs else 'same':<8} {counts} {time.time() - layer_started:5.1f}"
    return line, differs, names.get(key, ["unknown"])[0], f"{name} {label}"


keys = sorted({(info.layer, info.datatype) for layout, top in layouts for info in layout.layer_infos()})
print(f"{'layer':<8} {'name':<18} {'result':<8} {'old':>9} {'new':>9} {'xor':>7} {'s':>5}")
differing = []
# A worker that dies stops the run (BrokenProcessPool) rather than hanging it
with ProcessPoolExecutor(max_workers=2, mp_context=multiprocessing.get_context("fork")) as pool:
    for line, differs, layer, label in pool.map(compare, keys):
        print(line, flush=True)
        if differs:
            differing.append((layer, label))

# Verdict
elapsed = f"{len(keys)} layers in {time.time() - started:.1f} s"
refused = [label for layer, label in differing if layer not in ALLOWED]
if refused:
    fail(f"{elapsed}, {len(differing)} differ, not allowed to differ: {', '.join(refused)}")
if differing:
    print(f"GDS LAYERS PASS: {elapsed}, {len(differing)} differ, all on {' '.join(ALLOWED)}: "
          f"{', '.join(label for layer, label in differing)}")
else:
    print(f"GDS LAYERS PASS: {elapsed}, every layer same")
