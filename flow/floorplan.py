#!/usr/bin/env python3

import json
import math
import re
import sys

STRIP_SHARE = 0.06
PIN_CHANNEL = 80.0
PIN_CHANNEL_MIN = 50.0
BACK_GAP = 20.0
CENTRAL_CHANNEL = 140.0
GROUP_GAP = 40.0
HALO = 10.0
SITE = 0.48
ROW = 3.78
SIDE_PITCH = 4 * 0.42
EDGE_PITCH = 4 * 0.48
PIN_REACH = 30.0
GRID = 0.005


def numbers(name):
    return [int(text) for text in re.findall(r"\d+", name)]


def snap(value, grid, origin=0.0):
    return origin + grid * round((value - origin) / grid)


def snap_down(value, grid, origin=0.0):
    return origin + grid * math.floor((value - origin) / grid + 1e-9)


class Macro:
    def __init__(self, record):
        self.name = record["name"]
        self.master = record["master"]
        self.width = record["width"]
        self.height = record["height"]
        boxes = record["pins"]
        low = min(box[1] for box in boxes)
        high = max(box[3] for box in boxes)
        # the master's own pin edge, before any flip
        self.pins_south = low < self.height - high
        self.x = self.y = None
        self.orient = None

    def face(self, side):
        """Orient the macro so that its pins face north or south (R0 or MX only)."""
        upright = "south" if self.pins_south else "north"
        self.orient = "R0" if side == upright else "MX"
        self.facing = side

    def place(self, x, y, core):
        # a macro at the east edge abuts the core edge, to leave no sliver of rows beside it
        self.x = round(core[2] - self.width, 3) if x + self.width >= core[2] - SITE else snap(x, SITE)
        self.y = snap(y, ROW, core[1])

    def box(self):
        return (self.x, self.y, self.x + self.width, self.y + self.height)

    def halo(self):
        x0, y0, x1, y1 = self.box()
        if self.facing == "north":
            return (x0, y1, x1, y1 + HALO)
        return (x0, y0 - HALO, x1, y0)


def find(macros, master, word):
    """Macros of one master whose names hold the word, in the order of the index that follows it."""
    def index(macro):
        match = re.search(rf"{word}\D*?(\d+)", macro.name)
        return (int(match[1]) if match else -1, macro.name)
    found = [macro for macro in macros if macro.master.startswith(master) and word in macro.name]
    return sorted(found, key=index)


def capture_column(tx_banks, fb_banks, core, strip_bottom):
    """Facing pairs from south to north: feedback pairs, the central channel, transmit pairs."""
    height = tx_banks[0].height
    x = core[0]
    y = core[1]
    # the pin channels give up width, down to a floor, before the column splits in two stacks; two rows are kept
    # for the snapping of each bank to the rows
    room = strip_bottom - y - 8 * height - 2 * BACK_GAP - CENTRAL_CHANNEL - 2 * ROW
    channel = min(PIN_CHANNEL, snap_down(room / 4, ROW))
    if channel < PIN_CHANNEL_MIN:
        channel = PIN_CHANNEL
    pair = 2 * height + channel
    column = 4 * pair + 2 * BACK_GAP + CENTRAL_CHANNEL
    if y + column <= strip_bottom:
        print(f"floorplan: capture pin channels of {channel:.2f} um")
        spans = []
        for group in (fb_banks, tx_banks):
            for lower, upper in zip(group[0::2], group[1::2]):
                lower.face("north")
                upper.face("south")
                lower.place(x, y, core)
                upper.place(x, y + height + channel, core)
                y += pair + BACK_GAP
            if group is fb_banks:
                spans.append((y - BACK_GAP, y - BACK_GAP + CENTRAL_CHANNEL))
                y += CENTRAL_CHANNEL - BACK_GAP
        return x + tx_banks[0].width, spans[0]
    # two stacks of four where one column does not fit under the strip
    stack = 2 * pair + BACK_GAP
    if core[1] + stack > strip_bottom:
        raise SystemExit("floorplan: the capture banks do not fit below the north strip")
    for column_index, group in enumerate((fb_banks, tx_banks)):
        x = core[0] + column_index * (group[0].width + GROUP_GAP)
        y = core[1]
        for lower, upper in zip(group[0::2], group[1::2]):
            lower.face("north")
            upper.face("south")
            lower.place(x, y, core)
            upper.place(x, y + height + PIN_CHANNEL, core)
            y += pair + BACK_GAP
    return x + tx_banks[0].width, (core[1] + stack, strip_bottom)


def back_gaps(macros):
    """Gaps between two macros that turn their backs to each other, one above the other."""
    gaps = []
    for lower in macros:
        for upper in macros:
            x0 = max(lower.x, upper.x)
            x1 = min(lower.x + lower.width, upper.x + upper.width)
            gap = upper.y - (lower.y + lower.height)
            if x1 > x0 and 0 < gap <= BACK_GAP + ROW and lower.facing == "south" and upper.facing == "north":
                gaps.append((x0, lower.y + lower.height, x1, upper.y))
    return gaps


def free_spans(blocked, low, high):
    spans = []
    for start, end in sorted(blocked):
        if start > low:
            spans.append((low, start))
        low = max(low, end)
    if high > low:
        spans.append((low, high))
    return spans


def blocked_along(macros, side, die):
    """Intervals of an edge that macros or halos within reach of it cover."""
    intervals = []
    for macro in macros:
        for x0, y0, x1, y1 in (macro.box(), macro.halo()):
            if side == "west" and x0 - die[0] < PIN_REACH:
                intervals.append((y0, y1))
            elif side == "east" and die[2] - x1 < PIN_REACH:
                intervals.append((y0, y1))
            elif side == "south" and y0 - die[1] < PIN_REACH:
                intervals.append((x0, x1))
            elif side == "north" and die[3] - y1 < PIN_REACH:
                intervals.append((x0, x1))
    return intervals


def choose_span(spans, length, centre):
    fitting = [span for span in spans if span[1] - span[0] >= length]
    if not fitting:
        raise SystemExit(f"floorplan: no free edge span of {length:.0f} um for the pins")
    return min(fitting, key=lambda span: abs((span[0] + span[1]) / 2 - centre))


def ordered(ports, pattern):
    found = [port for port in ports if re.fullmatch(pattern, port)]
    return sorted(found, key=lambda name: (re.sub(r"\[\d+\]", "", name), numbers(name)))


def main():
    objects = json.load(open(sys.argv[1]))
    die = objects["die"]
    core = objects["core"]

    # outline of the plan
    # revision A's die sets the north strip, the macros and the pins; a shorter revision keeps all of them but the
    # north pins, which follow its own die edge
    plan = objects.get("plan_die") or die
    strip_bottom = plan[3] - STRIP_SHARE * (plan[3] - plan[1])
    if die[3] < strip_bottom - GRID or die[:3] != plan[:3]:
        raise SystemExit("floorplan: the die cuts more than the north strip off the plan's outline")
    macros = [Macro(record) for record in objects["macros"]]

    # macros by query
    tx_banks = find(macros, "RM_IHPSG13_1P_512x64", "tx_bank")
    fb_banks = find(macros, "RM_IHPSG13_1P_512x64", "fb_bank")
    basis_banks = find(macros, "RM_IHPSG13_1P_512x64", "basis")
    lane_banks = find(macros, "RM_IHPSG13_2P_256x32", "lane")
    if (len(tx_banks), len(fb_banks), len(basis_banks)) != (4, 4, 2) or not lane_banks:
        raise SystemExit("floorplan: expected 4 transmit, 4 feedback, 2 basis and some lane banks")
    if len(tx_banks) + len(fb_banks) + len(basis_banks) + len(lane_banks) != len(macros):
        raise SystemExit("floorplan: a macro matches no bank")

    # capture column at the west edge
    column_east, central = capture_column(tx_banks, fb_banks, core, strip_bottom)

    # basis banks along the south edge, pins facing north
    x = column_east + GROUP_GAP
    for bank in basis_banks:
        bank.face("north")
        bank.place(x, core[1], core)
        x += bank.width + BACK_GAP
    basis_east = x - BACK_GAP
    basis_top = basis_banks[0].y + basis_banks[0].height + HALO

    # lane banks in an east column, each above the band of its own logic
    lane_width = lane_banks[0].width
    lane_x = core[2] - lane_width
    bottom = basis_top + GROUP_GAP if lane_x < basis_east else core[1]
    slot = (strip_bottom - bottom) / len(lane_banks)
    if slot < lane_banks[0].height + 2 * HALO:
        raise SystemExit("floorplan: the lane banks do not fit below the north strip")
    for index, bank in enumerate(lane_banks):
        bank.face("south")
        bank.place(lane_x, bottom + (index + 1) * slot - bank.height, core)
        if bank.y + bank.height > strip_bottom:
            bank.y -= ROW
    for macro in macros:
        if macro.y + macro.height > strip_bottom or macro.halo()[3] > strip_bottom:
            raise SystemExit(f"floorplan: {macro.name} enters the north strip")
        if macro.x < core[0] - 1e-3 or macro.x + macro.width > core[2] + 1e-3 or macro.y < core[1] - 1e-3 \
                or macro.halo()[3] > core[3] + 1e-3:
            raise SystemExit(f"floorplan: {macro.name} leaves the core")

    # pins by side
    ports = [port["name"] for port in objects["ports"]]
    sides = {
        "west": ordered(ports, r"fb_tdata\[\d+\]|fb_tvalid") + ordered(ports, r"sample_rst_n|sample_clk")
        + ordered(ports, r"tx_tvalid|tx_tdata\[\d+\]"),
        "south": ordered(ports, r"pkt_in_\w+(\[\d+\])?") + ordered(ports, r"adapt_clk|adapt_rst_n")
        + ordered(ports, r"pkt_out_\w+(\[\d+\])?"),
        "north": ordered(ports, r"coef_\w+(\[\d+\])?"),
        "east": ordered(ports, r"scan_en|test_mode") + ordered(ports, r"scan_in\[\d+\]") + ordered(ports, r"scan_out\[\d+\]"),
    }
    placed = [name for names in sides.values() for name in names]
    if sorted(placed) != sorted(ports):
        missing = sorted(set(ports) - set(placed))
        raise SystemExit(f"floorplan: ports outside the plan: {missing[:8]}")

    engine_centre = (column_east + lane_x) / 2
    west_span = choose_span([central], len(sides["west"]) * SIDE_PITCH, sum(central) / 2)
    east_spans = free_spans(blocked_along(macros, "east", plan), core[1], strip_bottom)
    east_span = choose_span(east_spans, len(sides["east"]) * SIDE_PITCH, (plan[1] + plan[3]) / 2)
    south_spans = free_spans(blocked_along(macros, "south", plan), core[0], core[2])
    south_span = choose_span(south_spans, len(sides["south"]) * EDGE_PITCH, (plan[0] + plan[2]) / 2)
    north_span = (core[0], core[2])

    lines = ["set block [ord::get_db_block]", "set dbu [$block getDbUnitsPerMicron]", ""]
    lines.append("# macros")
    for macro in macros:
        lines.append(f"set inst [$block findInst {{{macro.name}}}]")
        lines.append(f"$inst setOrient {macro.orient}")
        lines.append(f"$inst setLocation [expr {{round({macro.x:.3f} * $dbu)}}] [expr {{round({macro.y:.3f} * $dbu)}}]")
        lines.append("$inst setPlacementStatus FIRM")
    lines.append("")
    lines.append("# halos on the pin sides")
    for macro in macros:
        x0, y0, x1, y1 = macro.halo()
        lines.append(f"odb::dbBlockage_create $block {{*}}[lmap value {{{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}}} {{expr {{round($value * $dbu)}}}}]")
    lines.append("")
    # a cell in the gap behind two banks reaches the rest only round the end of the column, so the gaps keep none
    lines.append("# gaps behind macros")
    for box in back_gaps(macros):
        lines.append(f"odb::dbBlockage_create $block {{*}}[lmap value {{{' '.join(f'{v:.3f}' for v in box)}}} {{expr {{round($value * $dbu)}}}}]")
    lines.append("")
    lines.append("# pins")
    for side, names in sides.items():
        layer = "Metal3" if side in ("west", "east") else "Metal2"
        pitch = SIDE_PITCH if side in ("west", "east") else EDGE_PITCH
        span = {"west": west_span, "east": east_span, "south": south_span, "north": north_span}[side]
        centre = engine_centre if side == "north" else (span[0] + span[1]) / 2
        start = centre - pitch * (len(names) - 1) / 2
        for index, name in enumerate(names):
            along = start + index * pitch
            if side in ("west", "east"):
                x = die[0] if side == "west" else die[2]
                location = (x, snap(along, 0.42))
            else:
                y = die[1] if side == "south" else die[3]
                location = (snap(along, 0.48), y)
            lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{location[0]:.3f} {location[1]:.3f}}} -force_to_die_boundary")
    with open(sys.argv[2], "w") as out:
        out.write("\n".join(lines) + "\n")
    for macro in macros:
        print(f"floorplan: {macro.name} {macro.orient} at {macro.x:.2f} {macro.y:.2f}")


if __name__ == "__main__":
    main()
