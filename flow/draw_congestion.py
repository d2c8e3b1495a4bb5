import math
import re
import sys

import klayout.db as db
import klayout.lay as lay
import numpy as np

map_dir, router_log, image_file, table_file, width = sys.argv[1:6]
width = int(width)
layers = ["M2", "M3", "M4", "M5", "M6", "M7"]

# The router's last report can come before the repairs of its stage, which reroute a few nets, so the map may
# differ from it by half a point of usage and 1% of capacity on a layer.
usage_tolerance = 0.5
capacity_tolerance = 0.01

# GCELLS
columns = {}
rows = {}
entries = {name: [] for name in layers}
with open(map_dir + "/gcells.csv") as text:
    header = text.readline().strip()
    if header != "layer,column,row,x_min,y_min,x_max,y_max,tracks,capacity,demand":
        sys.exit("%s/gcells.csv: unexpected header %r" % (map_dir, header))
    for number, line in enumerate(text, 2):
        fields = line.strip().split(",")
        if len(fields) != 10 or fields[0] not in entries:
            sys.exit("%s/gcells.csv line %d: cannot read %r" % (map_dir, number, line.strip()))
        column, row = int(fields[1]), int(fields[2])
        columns[column] = (float(fields[3]), float(fields[5]))
        rows[row] = (float(fields[4]), float(fields[6]))
        entries[fields[0]].append((column, row, int(fields[8]), int(fields[9])))
missing = [name for name in layers if not entries[name]]
if missing:
    sys.exit("%s/gcells.csv: no gcells on %s" % (map_dir, " ".join(missing)))
column_count, row_count = max(columns) + 1, max(rows) + 1
x_lines = np.array([columns[index][0] for index in range(column_count)] + [columns[column_count - 1][1]])
y_lines = np.array([rows[index][0] for index in range(row_count)] + [rows[row_count - 1][1]])

# Usage per layer and gcell: NaN where the layer has no edge or no track is left and nothing is routed, and
# infinite where something is routed without a track.
capacity = {}
demand = {}
usage = {}
for name in layers:
    data = np.array(entries[name])
    capacity[name] = np.zeros((column_count, row_count))
    demand[name] = np.zeros((column_count, row_count))
    present = np.zeros((column_count, row_count), bool)
    capacity[name][data[:, 0], data[:, 1]] = data[:, 2]
    demand[name][data[:, 0], data[:, 1]] = data[:, 3]
    present[data[:, 0], data[:, 1]] = True
    with np.errstate(divide="ignore", invalid="ignore"):
        usage[name] = np.where(present, demand[name] / capacity[name], np.nan)
    usage[name][present & (capacity[name] == 0) & (demand[name] == 0)] = np.nan

# CHECK AGAINST THE ROUTER
# The last "Final congestion report" of the stage's log gives capacity, demand and usage by layer.
router = {}
try:
    log_lines = open(router_log).read().splitlines()
except OSError as error:
    sys.exit("router log: %s" % error)
starts = [index for index, line in enumerate(log_lines) if "Final congestion report" in line]
if starts:
    for line in log_lines[starts[-1] + 1:starts[-1] + 20]:
        match = re.match(r"(M\d+)\s+(\d+)\s+(\d+)\s+([\d.]+)%", line)
        if match:
            router[match.group(1)] = (int(match.group(2)), int(match.group(3)), float(match.group(4)))
if any(name not in router for name in layers):
    sys.exit("%s: no final congestion report for %s" % (router_log, " ".join(layers)))
check_lines = ["%-6s %10s %10s %10s %8s %8s %7s" % ("layer", "capacity", "router", "demand", "map %", "router %",
                                                      "diff")]
failed = []
for name in layers:
    total_capacity, total_demand = capacity[name].sum(), demand[name].sum()
    router_capacity, router_demand, router_percent = router[name]
    percent = 100.0 * total_demand / total_capacity if total_capacity else float("nan")
    difference = round(percent - router_percent, 2) + 0.0
    check_lines.append("%-6s %10d %10d %10d %8.2f %8.2f %+7.2f" % (name, total_capacity, router_capacity, total_demand,
                                                                 percent, router_percent, difference))
    if not (abs(difference) <= usage_tolerance
            and abs(total_capacity - router_capacity) <= capacity_tolerance * router_capacity):
        failed.append(name)
print("\n".join(check_lines))
if failed:
    sys.exit("the map differs from the router's report beyond %.1f points or %d%% of capacity on %s"
             % (usage_tolerance, 100 * capacity_tolerance, " ".join(failed)))

# MACRO COLUMNS
# Macros whose outlines, widened by their 2 um halo, overlap side by side form one column, so that two columns
# back to back count as one. A channel is the space between two columns; a column shorter than the core
# leaves space under or over it.
halo = 2.0
macros = []
core = None
with open(map_dir + "/floorplan.csv") as text:
    text.readline()
    for line in text:
        kind, name, x_min, y_min, x_max, y_max = line.strip().split(",")
        box = tuple(float(value) for value in (x_min, y_min, x_max, y_max))
        if kind == "macro":
            macros.append((name, box))
        elif kind == "core":
            core = box
if not macros or core is None:
    sys.exit("%s/floorplan.csv: no macros or no core" % map_dir)
macro_columns = []
for name, box in sorted(macros, key=lambda item: item[1][0]):
    if macro_columns and box[0] - halo < macro_columns[-1]["x_max"] + halo:
        macro_columns[-1]["macros"].append((name, box))
        macro_columns[-1]["x_max"] = max(macro_columns[-1]["x_max"], box[2])
    else:
        macro_columns.append({"x_min": box[0], "x_max": box[2], "macros": [(name, box)]})

# CHANNELS
# A gcell belongs to the channel that holds its centre. Between two columns the channel runs from one macro
# edge to the other over the core's height.
centre_x = (x_lines[:-1] + x_lines[1:]) / 2
centre_y = (y_lines[:-1] + y_lines[1:]) / 2
channel_of = np.full((column_count, row_count), -1)
channels = []
edges = [core[0]] + [edge for column in macro_columns for edge in (column["x_min"], column["x_max"])] + [core[2]]
for index in range(len(macro_columns) + 1):
    west, east = edges[2 * index], edges[2 * index + 1]
    if east - west < 2 * halo:
        continue
    if index == 0:
        name = "west of 1"
    elif index == len(macro_columns):
        name = "east of %d" % index
    else:
        name = "%d-%d" % (index, index + 1)
    inside = (centre_x > west) & (centre_x < east)
    channel_of[inside, :] = len(channels)
    channels.append({"name": name, "x": (west, east), "y": (core[1], core[3])})

# SPACE UNDER AND OVER COLUMNS
# A column is cut at every macro edge into strips. Under a strip lies the space from the core's lower edge to
# its lowest macro, and over it the space from its highest macro to the upper edge. A strip narrower than two
# halos (the gap between two macros back to back, or the overhang of a wider macro) holds no rows of its own:
# it keeps its bound where a neighbour shares it, takes its neighbours' where they agree, and is dropped
# otherwise. Touching strips with space make one channel.
for number, column in enumerate(macro_columns, 1):
    cuts = sorted({edge for name, box in column["macros"] for edge in (box[0], box[2])})
    for side in ("under", "over"):
        strips = []
        for west, east in zip(cuts, cuts[1:]):
            standing = [box for name, box in column["macros"] if box[0] < (west + east) / 2 < box[2]]
            bound = None
            if standing and side == "under":
                bound = min(box[1] for box in standing)
            elif standing:
                bound = max(box[3] for box in standing)
            strips.append([west, east, bound])
        for index, strip in enumerate(strips):
            beside = [strips[other][2] for other in (index - 1, index + 1) if 0 <= other < len(strips)]
            if strip[1] - strip[0] < 2 * halo and strip[2] not in beside:
                strip[2] = beside[0] if len(beside) == 2 and beside[0] == beside[1] else None

        # touching strips with space
        groups = []
        for west, east, bound in strips:
            low, high = (core[1], bound) if side == "under" else (bound, core[3])
            if bound is None or high - low < 2 * halo:
                groups.append(None)
                continue
            if groups and groups[-1] is not None:
                groups[-1].append((west, east, low, high))
            else:
                groups.append([(west, east, low, high)])
        groups = [group for group in groups if group is not None]
        for index, group in enumerate(groups):
            members = np.zeros((column_count, row_count), bool)
            for west, east, low, high in group:
                members |= np.outer((centre_x > west) & (centre_x < east), (centre_y > low) & (centre_y < high))
            suffix = "abcdefgh"[index] if len(groups) > 1 else ""
            channel_of[members] = len(channels)
            channels.append({"name": "%s %d%s" % (side, number, suffix), "x": (group[0][0], group[-1][1]),
                             "y": (min(piece[2] for piece in group), max(piece[3] for piece in group))})

# TABLE
table = ["Congestion by channel, %d x %d gcells of %.2f um" % (column_count, row_count, x_lines[1] - x_lines[0]), "",
         "Usage is the routed tracks over the tracks left by obstructions and the layer adjustment. The mean is",
         "the channel's demand over its capacity, as in the router's report; the worst is that of one gcell.", "",
         "Layer totals against the router's final congestion report (%s)" % router_log] + check_lines + [""]
table.append("Macro columns, west to east")
for number, column in enumerate(macro_columns, 1):
    names = " ".join(name for name, box in sorted(column["macros"], key=lambda item: -item[1][3]))
    table.append("%2d  %6.1f - %6.1f um  %s" % (number, column["x_min"], column["x_max"], names))
table.append("")
table.append("%-9s %-15s %-15s %6s %-5s %6s %7s %5s %5s" % ("channel", "x (um)", "y (um)", "gcells", "layer",
                                                          "mean %", "worst %", ">90%", ">100%"))
for number, channel in sorted(enumerate(channels), key=lambda item: item[1]["x"][0]):
    members = channel_of == number
    for name in layers:
        values = usage[name][members]
        values = values[~np.isnan(values)]
        total_capacity = capacity[name][members].sum()
        mean = 100.0 * demand[name][members].sum() / total_capacity if total_capacity else float("nan")
        worst = 100.0 * values.max() if values.size else float("nan")
        lead = ("%-9s %6.1f - %6.1f %6.1f - %6.1f %6d" % (channel["name"], channel["x"][0], channel["x"][1],
                                                         channel["y"][0], channel["y"][1], members.sum())
                if name == layers[0] else "%-9s %-15s %-15s %6s" % ("", "", "", ""))
        table.append("%s %-5s %6.1f %7.1f %5d %5d" % (lead, name, mean, worst, (values > 0.9).sum(),
                                                     (values > 1.0).sum()))
with open(table_file, "w") as text:
    text.write("\n".join(table) + "\n")

# PICTURE
# Per gcell the worst usage over M2 to M7, in steps of 10%, with the macros framed and labelled as in the
# layout picture. The scale stands under the die.
worst = np.fmax.reduce([usage[name] for name in layers])
steps = [(0.1, 0xf2f2f2), (0.2, 0xffffcc), (0.3, 0xffeda0), (0.4, 0xfed976), (0.5, 0xfeb24c), (0.6, 0xfd8d3c),
         (0.7, 0xfc4e2a), (0.8, 0xe31a1c), (0.9, 0xbd0026), (1.0, 0x800026), (math.inf, 0x3f007d)]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
step_layers = [layout.layer(db.LayerInfo(100 + index, 0)) for index in range(len(steps))]
bins = np.searchsorted([limit for limit, color in steps[:-1]], worst, side="left")
for index, layer in enumerate(step_layers):
    region = db.Region()
    for x_index, y_index in zip(*np.nonzero((bins == index) & ~np.isnan(worst))):
        region.insert(db.DBox(x_lines[x_index], y_lines[y_index], x_lines[x_index + 1],
                              y_lines[y_index + 1]).to_itype(layout.dbu))
    top.shapes(layer).insert(region.merged())

die = layout.layer(db.LayerInfo(199, 0))
top.shapes(die).insert(db.DBox(x_lines[0], y_lines[0], x_lines[-1], y_lines[-1]))
frame = layout.layer(db.LayerInfo(200, 0, "MACRO"))
label = layout.layer(db.LayerInfo(201, 0, "LABEL"))
plate = layout.layer(db.LayerInfo(202, 0))

# A white plate under each name keeps it legible over the darker steps.
for name, box in macros:
    outline = db.DBox(*box)
    top.shapes(frame).insert(outline)
    half = 1.4 * len(name) + 1.0
    centre = outline.center()
    top.shapes(plate).insert(db.DBox(centre.x - half, centre.y - 3.5, centre.x + half, centre.y + 3.5))
    text = db.DText(name.replace("_", " "), db.DTrans(centre.x, centre.y))
    text.halign = 1
    text.valign = 1
    top.shapes(label).insert(text)

# SCALE
die_width = x_lines[-1] - x_lines[0]
key_width = die_width / 15
key_top = y_lines[0] - 8.0
for index, layer in enumerate(step_layers):
    left = x_lines[0] + key_width * (index + 2 + (index == len(steps) - 1))
    top.shapes(layer).insert(db.DBox(left, key_top - 6.0, left + key_width, key_top))
    top.shapes(frame).insert(db.DBox(left, key_top - 6.0, left + key_width, key_top))
    ticks = [(left, "%d" % (10 * index))]
    if index == len(steps) - 2:
        ticks.append((left + key_width, "100"))
    elif index == len(steps) - 1:
        ticks = [(left + key_width / 2, "over")]
    for x, words in ticks:
        tick = db.DText(words, db.DTrans(x, key_top - 10.0))
        tick.halign = 1
        tick.valign = 1
        top.shapes(label).insert(tick)
title = db.DText("worst usage over M2 to M7 (%)", db.DTrans(x_lines[0] + die_width / 2, key_top - 17.0))
title.halign = 1
title.valign = 1
top.shapes(label).insert(title)

# VIEW
view = lay.LayoutView()
for key, value in [("background-color", "#ffffff"), ("grid-visible", "false"), ("text-font", "0"),
                   ("default-text-size", "5"), ("text-color", "#000000"), ("text-lazy-rendering", "false")]:
    view.set_config(key, value)
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = top.name
view.max_hier()
view.clear_layers()


def show(layer, fill, frame_color, dither, line_width=1):
    props = lay.LayerPropertiesNode()
    props.source = "%d/0@1" % layer
    props.fill_color = fill
    props.frame_color = frame_color
    props.dither_pattern = dither
    props.width = line_width
    view.insert_layer(view.end_layers(), props)


for index, (limit, color) in enumerate(steps):
    show(100 + index, color, color, 0)
show(199, 0xffffff, 0x808080, 1)
show(200, 0xffffff, 0x000000, 1, 2)
show(202, 0xffffff, 0xffffff, 0)
show(201, 0x000000, 0x000000, 1)
view.zoom_fit()
bounds = top.dbbox()
view.save_image(image_file, width, int(width * bounds.height() / bounds.width()))
print("congestion picture: %d macros, %d channels, %s" % (len(macros), len(channels), image_file))
