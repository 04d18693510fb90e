# Willet-CDE top-level trial GDS and edge-band DRC

import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
from drc_own_windows import read_markers  # noqa: E402

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
out = os.environ["TRIAL_OUT"]
views = os.environ["TRIAL_VIEWS"]
kit_deck = os.path.join(platform, "drc", "asap7.lydrc")
band_um = float(os.environ.get("TRIAL_BAND", "3.0"))
border_um = 1.0
piece_um = 30.0
reach_um = 0.1
jobs = int(os.environ.get("TRIAL_DRC_JOBS", "4"))
block_gds = os.path.join(views, "cde.gds")
for path in (os.path.join(out, "trial.def"), block_gds, kit_deck):
    if not os.path.exists(path):
        sys.exit(f"FAIL trial_gds no file {path}")

# Copy the deck with one thread
# The deck asks for eight threads, and gains almost nothing from them on a clip, so each
# of the parallel runs gets one.
with open(kit_deck) as file:
    text = file.read()
if "\nthreads(8)\n" not in text:
    sys.exit(f"FAIL trial_gds no threads(8) line in {kit_deck}")
os.makedirs(os.path.join(out, "bands"), exist_ok=True)
deck = os.path.join(out, "bands", "asap7_one_thread.lydrc")
with open(deck, "w") as file:
    file.write(text.replace("\nthreads(8)\n", "\nthreads(1)\n"))

# Read the routed top with the platform's layer map
# Every LEF is given by its full path, since the technology file names its LEF relative to
# the DEF's folder and the vias would be lost with only a warning.
print(f"trial_gds: reading {out}/trial.def", flush=True)
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(platform, "lef")
options.lefdef_config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
                                   os.path.join(lef_dir, "asap7sc7p5t_28_R_1x_220121a.lef"),
                                   os.path.join(views, "cde.lef")]
options.lefdef_config.read_lef_with_def = False
# The kit's map leaves out Pad, which the deck reads as 96/0
options.lefdef_config.layer_map = db.LayerMap.from_string(options.lefdef_config.layer_map.to_string() + "\nPad : 96/0\n")
layout = db.Layout()
layout.read(os.path.join(out, "trial.def"), options)
top = layout.cell("cde_top")

# Empty the masters, then fill the cells from the kit
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
print(f"trial_gds: merging {platform}/gds/asap7sc7p5t_28_R_220121a.gds", flush=True)
layout.read(os.path.join(platform, "gds", "asap7sc7p5t_28_R_220121a.gds"))

# Put the block's GDS in as cell cde
print(f"trial_gds: merging {block_gds} as cell cde", flush=True)
block_layout = db.Layout()
block_layout.read(block_gds)
block_top = block_layout.cell("cde")
if block_top is None:
    sys.exit(f"FAIL trial_gds {block_gds} has no cell cde")
layout.cell("cde").copy_tree(block_top)
instances = [instance for instance in top.each_inst() if instance.cell.name == "cde"]
if len(instances) != 1:
    sys.exit(f"FAIL trial_gds {len(instances)} instances of cde in the top")
origin = instances[0].trans.disp
block_box = instances[0].dbbox()
print(f"trial_gds: block at ({origin.x * layout.dbu:.3f}, {origin.y * layout.dbu:.3f}), "
      f"box {block_box.width():.3f} x {block_box.height():.3f} um", flush=True)

result = db.Layout()
result.dbu = layout.dbu
result.create_cell("cde_top").copy_tree(top)
errors = [cell.name for cell in result.each_cell() if cell.is_empty() and not cell.name.startswith("fakeram")]
if errors:
    sys.exit(f"FAIL trial_gds cells without a layout: {' '.join(errors[:10])}")
stream = os.path.join(out, "trial.gds")
result.write(stream)
print(f"trial_gds: wrote {stream} with {result.cells()} cells", flush=True)

# Draw a band across each block edge
bands = {
    "west": db.DBox(block_box.left - band_um, block_box.bottom - band_um, block_box.left + band_um, block_box.top + band_um),
    "east": db.DBox(block_box.right - band_um, block_box.bottom - band_um, block_box.right + band_um, block_box.top + band_um),
    "south": db.DBox(block_box.left - band_um, block_box.bottom - band_um, block_box.right + band_um, block_box.bottom + band_um),
    "north": db.DBox(block_box.left - band_um, block_box.top - band_um, block_box.right + band_um, block_box.top + band_um),
}
folder = os.path.join(out, "bands")
os.makedirs(folder, exist_ok=True)


def write_clip(source, cell, box, path):
    clip = source.clip(cell.cell_index(), box.enlarged(border_um, border_um))
    source.flatten(clip, -1, True)
    options = db.SaveLayoutOptions()
    options.add_cell(clip)
    source.write(path, options)
    source.delete_cell(clip)


# Place the block alone at the same origin, so that both clips share one frame
# The deck works in tiles counted from the layout's origin, and a shifted frame would cut
# its edge markers in other places.
block_alone = db.Layout()
block_alone.dbu = result.dbu
alone_block = block_alone.create_cell("cde")
alone_block.copy_tree(block_top)
alone_top = block_alone.create_cell("cde_top")
alone_top.insert(db.CellInstArray(alone_block.cell_index(), db.Trans(origin)))
# Cut each band into pieces, since the deck's time grows faster than a clip's area
runs = []
for side, band in bands.items():
    length = max(band.width(), band.height())
    count = max(1, round(length / piece_um))
    for index in range(count):
        if band.width() > band.height():
            step = band.width() / count
            box = db.DBox(band.left + index * step, band.bottom, band.left + (index + 1) * step, band.top)
        else:
            step = band.height() / count
            box = db.DBox(band.left, band.bottom + index * step, band.right, band.bottom + (index + 1) * step)
        for kind, source, cell in (("merged", result, result.cell("cde_top")), ("block", block_alone, alone_top)):
            path = os.path.join(folder, f"{side}{index}_{kind}.gds")
            write_clip(source, cell, box, path)
            runs.append((side, kind, path, box))
print(f"trial_gds: {len(bands)} bands of {2 * band_um:.1f} um across the block edges in {len(runs) // 2} pieces, "
      f"clipped with a {border_um:.1f} um border; running {deck} on {len(runs)} clips, {jobs} at a time", flush=True)


def run_deck(item):
    side, kind, path, box = item
    report = path.replace(".gds", ".lyrdb")
    if os.path.exists(report):
        os.remove(report)
    start = time.time()
    with open(path.replace(".gds", ".log"), "w") as log:
        done = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"in_gds={os.path.abspath(path)}",
                               "-rd", f"report_file={os.path.abspath(report)}"], stdout=log, stderr=subprocess.STDOUT)
    return item, done.returncode, report, time.time() - start


start = time.time()
markers = {}
failed = False
with ThreadPoolExecutor(max_workers=jobs) as pool:
    for (side, kind, path, box), code, report, seconds in pool.map(run_deck, runs):
        if code != 0 or not os.path.exists(report):
            print(f"FAIL trial_drc_bands {side} {kind}: the deck did not finish (exit {code})", flush=True)
            failed = True
            continue
        found = read_markers(report)
        inside = [(rule, round(x, 3), round(y, 3)) for rule, (x, y) in found if box.contains(db.DPoint(x, y))]
        markers.setdefault((side, kind), []).extend(inside)
        print(f"trial_drc_bands: {os.path.basename(path)}: {len(inside)} markers ({seconds:.0f} s)", flush=True)
print(f"trial_drc_bands: decks took {time.time() - start:.0f} s", flush=True)
if failed:
    sys.exit(1)

# Compare the merged layout's markers with the block's own
# A new marker farther than any spacing rule from the block's outline lies between top
# shapes alone, which the band check does not judge.
reach = block_box.enlarged(reach_um, reach_um)
judged_total = 0
top_total = 0
for side in bands:
    merged = markers[(side, "merged")]
    alone = markers[(side, "block")]
    remaining = list(alone)
    new = []
    for marker in merged:
        if marker in remaining:
            remaining.remove(marker)
        else:
            new.append(marker)
    judged = [marker for marker in new if reach.contains(db.DPoint(marker[1], marker[2]))]
    judged_total += len(judged)
    top_total += len(new) - len(judged)
    print(f"trial_drc_bands: {side}: merged {len(merged)}, block alone {len(alone)}, new {len(new)}, "
          f"of them {len(judged)} at the block and {len(new) - len(judged)} between top shapes", flush=True)
    for rule, x, y in judged[:12]:
        print(f"  new {rule} at {x:.3f} {y:.3f}")
    for rule, x, y in [marker for marker in new if marker not in judged][:3]:
        print(f"  top only {rule} at {x:.3f} {y:.3f}")
merged_total = sum(len(markers[(side, "merged")]) for side in bands)
alone_total = sum(len(markers[(side, "block")]) for side in bands)
status = "PASS" if judged_total == 0 else "FAIL"
print(f"{status} trial_drc_bands {judged_total} new markers at the block in 4 edge bands "
      f"(merged {merged_total}, block alone {alone_total}, {top_total} more between top shapes)", flush=True)
sys.exit(0 if judged_total == 0 else 1)
