import fnmatch
import re
import sys
from pathlib import Path

import pya

sys.path.insert(0, str(Path(__file__).resolve().parent))
from floorplan_image import STYLES, draw_floorplan, fail  # noqa: E402

# Fill is left out of the counts, with the same pattern as the comparison against the frozen layout, so
# that both give the same numbers.
FILL = "FILLER*"
UNITS = re.compile(r"UNITS DISTANCE MICRONS (\d+) ;")
SECTION = re.compile(r"COMPONENTS (\d+) ;")
COMPONENT = re.compile(r"- (\S+) (\S+)((?: \+ .*?)?) ;")
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|FIRM|COVER)\b(.*?)(?= \+|$)")
LOCATION = re.compile(r" \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)")
TURNED = {"E", "W", "FE", "FW"}


def read_components(path):
    names = set()
    placed = {}
    units = None
    declared = None
    statement = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if declared is None:
                match = UNITS.fullmatch(" ".join(words))
                if match:
                    units = int(match.group(1))
                match = SECTION.fullmatch(" ".join(words))
                if match:
                    declared = int(match.group(1))
                continue
            if words == ["END", "COMPONENTS"]:
                break
            statement += words
            if not words or words[-1] != ";":
                continue
            joined = " ".join(statement)
            statement = []
            match = COMPONENT.fullmatch(joined)
            if not match:
                fail("late_change_image", f"{path}:{number}: unparsed component: {joined[:120]}")
            name, master, options = match.groups()
            names.add(name)
            if fnmatch.fnmatch(master, FILL):
                continue
            place = PLACEMENT.search(options)
            location = LOCATION.fullmatch(place.group(1)) if place else None
            if place and not location:
                fail("late_change_image", f"{path}:{number}: unparsed placement: {joined[:120]}")
            placed[name] = (master, location.groups() if location else None)
    if units is None or declared is None:
        fail("late_change_image", f"{path}: no UNITS or COMPONENTS section")
    if statement or len(names) != declared:
        fail("late_change_image", f"{path}: {len(names)} components read, {declared} declared")
    return units, names, placed


# INPUTS
# Given with -rd: frozen and changed (the final DEFs before and after the change), lefs (separated by
# spaces), out and width (pixels), and change, the change's name in the legend.
change = globals().get("change", "the late change")
for path in [frozen, changed] + lefs.split():
    if not Path(path).is_file():
        fail("late_change_image", f"no file {path}")

# ADDED AND REMOVED CELLS
frozen_units, frozen_names, frozen_cells = read_components(frozen)
changed_units, changed_names, changed_cells = read_components(changed)
added = [name for name in changed_cells if name not in frozen_names]
removed = [name for name in frozen_cells if name not in changed_names]
if not added:
    fail("late_change_image", f"no cells added in {changed} against {frozen}")

# FLOORPLAN
try:
    plan = draw_floorplan(frozen, lefs)
except (OSError, ValueError) as error:
    fail("late_change_image", error)
picture = plan.picture


def boxes(names, cells, units, path):
    region = pya.Region()
    scale = 1.0 / (units * picture.dbu)
    for name in names:
        master, place = cells[name]
        if place is None:
            fail("late_change_image", f"{path}: {name} is not placed")
        if master not in plan.sizes:
            fail("late_change_image", f"{path}: no LEF size for {master} ({name})")
        x, y, orient = int(place[0]), int(place[1]), place[2]
        size_x, size_y = plan.sizes[master]
        if orient in TURNED:
            size_x, size_y = size_y, size_x
        left, bottom = int(round(x * scale)), int(round(y * scale))
        region.insert(pya.Box(left, bottom, left + picture.microns(size_x), bottom + picture.microns(size_y)))
    return region


# A cell is about one pixel high at the usual width, so each mark is drawn larger than its cell to keep
# single cells in sight. The marks are cut back at the halo, which no cell enters.
MARK = picture.microns(0.4)
added_region = boxes(added, changed_cells, changed_units, changed).sized(MARK).merged() - plan.halo
removed_region = boxes(removed, frozen_cells, frozen_units, frozen).sized(MARK).merged() - plan.halo
picture.add_layer("added")
picture.add_layer("removed")
picture.insert("added", added_region)
picture.insert("removed", removed_region)

# Second legend row for the change
row = plan.legend.y - plan.step
entries = [("added", f"{len(added):,} cells added by {change}"),
           ("removed", f"sites of {len(removed):,} removed cells")]
picture.legend(entries, plan.legend.x, row, plan.swatch)
frame = pya.Box(plan.frame.left, plan.frame.bottom - plan.step, plan.frame.right, plan.frame.top)

# RENDERING
styles = dict(STYLES)
styles["added"] = dict(frame="#c2006b", fill="#e6007e", dither=0, width=1)
styles["removed"] = dict(frame="#1f3a93", fill="#1f3a93", dither=8, width=1)
picture.render(out, int(width), frame, styles)
print(f"late_change_image: wrote {out}, {len(added)} cells added, {len(removed)} cells removed")
