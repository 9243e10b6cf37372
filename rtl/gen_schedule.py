#!/usr/bin/env python3
"""Row-to-lane map and slot tables of the rotation lanes.

Writes rtl/dpd_sched_pkg.sv for LANES = 2 to 5 and checks every table.
Run with --check to print the slot counts without writing the package.
"""

import argparse
import pathlib
import sys

ROWS = 20
ENTRIES = ROWS * (ROWS + 1) // 2
LANE_COUNTS = (2, 3, 4, 5)
ACCUMULATOR_RETURN = 3
SLOT_WIDTH = 8
RANK_WIDTH = 4
ADDRESS_WIDTH = 8
BANK_WORDS = 256


def assign_rows(lanes):
    """Serpentine assignment from row 20 down, so that every lane holds an
    equal share of the rows at or below every column."""
    lane_rows = [[] for _ in range(lanes)]
    order = list(range(ROWS, 0, -1))
    for start in range(0, ROWS, lanes):
        group = order[start:start + lanes]
        targets = range(lanes) if (start // lanes) % 2 == 0 else range(lanes - 1, -1, -1)
        for row, lane in zip(group, targets):
            lane_rows[lane].append(row)
    return lane_rows


class Schedule:
    def __init__(self, lanes):
        self.lanes = lanes
        self.lane_rows = assign_rows(lanes)
        self.max_rows = max(len(rows) for rows in self.lane_rows)

        # column spans, 20 down to 1
        self.spans = {}
        self.column_start = {}
        slot = 0
        for column in range(ROWS, 0, -1):
            deepest = max(sum(1 for row in rows if row >= column) for rows in self.lane_rows)
            span = max(ACCUMULATOR_RETURN, deepest)
            self.spans[column] = span
            self.column_start[column] = slot
            slot += span
        self.weight_start = slot
        self.weight_slots = 2 * self.max_rows
        self.slots = slot + self.weight_slots

        # per lane slot entries: rank of a row is its place in descending order
        self.entries = []
        for lane, rows in enumerate(self.lane_rows):
            table = {}
            address = 0
            for column in range(ROWS, 0, -1):
                for rank, row in enumerate(rows):
                    if row < column:
                        continue
                    slot = self.column_start[column] + rank
                    table[slot] = dict(
                        weight=0, part=0, rank=rank, address=address,
                        first=int(column == row), last=int(column == 1), row=row, column=column)
                    address += 1
            for rank, row in enumerate(rows):
                for part in (0, 1):
                    slot = self.weight_start + 2 * rank + part
                    table[slot] = dict(
                        weight=1, part=part, rank=rank, address=address,
                        first=0, last=0, row=row, column=0)
                    address += 1
            self.entries.append(table)

    def slot_column(self, slot):
        for column in range(ROWS, 0, -1):
            if self.column_start[column] <= slot < self.column_start[column] + self.spans[column]:
                return column
        return 0

    def check(self):
        share = ENTRIES / self.lanes
        for lane, table in enumerate(self.entries):
            count = sum(1 for entry in table.values() if not entry["weight"])
            if abs(count - share) > 2:
                raise ValueError(f"lane {lane} holds {count} entries, share {share:.1f}")
            words = len(table)
            if words > BANK_WORDS:
                raise ValueError(f"lane {lane} needs {words} bank words")
            addresses = [entry["address"] for entry in table.values()]
            if len(set(addresses)) != len(addresses):
                raise ValueError(f"lane {lane} reuses a bank address")
            last_slot = {}
            for slot in sorted(table):
                entry = table[slot]
                row = entry["row"]
                if entry["weight"]:
                    if entry["part"] == 0 and slot - last_slot[row] < ACCUMULATOR_RETURN:
                        raise ValueError(f"lane {lane} row {row} weight too close to column 1")
                    continue
                if self.slot_column(slot) != entry["column"]:
                    raise ValueError(f"lane {lane} slot {slot} outside its column span")
                if row in last_slot and slot - last_slot[row] < ACCUMULATOR_RETURN:
                    raise ValueError(f"lane {lane} row {row} entries {slot - last_slot[row]} slots apart")
                last_slot[row] = slot
            for row in self.lane_rows[lane]:
                columns = sorted(e["column"] for e in table.values() if e["row"] == row and not e["weight"])
                if columns != list(range(1, row + 1)):
                    raise ValueError(f"lane {lane} row {row} misses a column")
        rows = sorted(row for rows in self.lane_rows for row in rows)
        if rows != list(range(1, ROWS + 1)):
            raise ValueError("rows are not all assigned once")
        if self.slots >= 1 << SLOT_WIDTH:
            raise ValueError("slot count exceeds the slot field")


def lane_word(entry):
    """valid, weight, part, first, last, rank, address (msb first)."""
    if entry is None:
        return 0
    word = 1
    for value, width in ((entry["weight"], 1), (entry["part"], 1), (entry["first"], 1),
                         (entry["last"], 1), (entry["rank"], RANK_WIDTH),
                         (entry["address"], ADDRESS_WIDTH)):
        word = (word << width) | value
    return word


LANE_WORD_WIDTH = 5 + RANK_WIDTH + ADDRESS_WIDTH


def emit_package(schedules):
    lines = []
    out = lines.append
    out("// generated by rtl/gen_schedule.py, do not edit")
    out("package dpd_sched_pkg;")
    out("")
    out(f"  localparam int SLOT_WIDTH = {SLOT_WIDTH};")
    out(f"  localparam int RANK_WIDTH = {RANK_WIDTH};")
    out(f"  localparam int ADDRESS_WIDTH = {ADDRESS_WIDTH};")
    out(f"  localparam int ENTRY_WIDTH = {LANE_WORD_WIDTH};")
    out("")

    def scalar_function(name, values):
        out(f"  function automatic int {name}(input int lanes);")
        out("    case (lanes)")
        for lanes, value in values:
            out(f"      {lanes}: return {value};")
        out("      default: return 0;")
        out("    endcase")
        out("  endfunction")
        out("")

    scalar_function("pass_slots", [(s.lanes, s.slots) for s in schedules])
    scalar_function("weight_start", [(s.lanes, s.weight_start) for s in schedules])
    scalar_function("max_rows", [(s.lanes, s.max_rows) for s in schedules])

    out("  function automatic int lane_rows(input int lanes, input int lane);")
    out("    case (lanes * 10 + lane)")
    for s in schedules:
        for lane, rows in enumerate(s.lane_rows):
            out(f"      {s.lanes * 10 + lane}: return {len(rows)};")
    out("      default: return 0;")
    out("    endcase")
    out("  endfunction")
    out("")

    # rows held by each lane, by rank
    out("  function automatic int lane_row(input int lanes, input int lane, input int rank);")
    out("    case (lanes * 100 + lane * 10 + rank)")
    for s in schedules:
        for lane, rows in enumerate(s.lane_rows):
            for rank, row in enumerate(rows):
                out(f"      {s.lanes * 100 + lane * 10 + rank}: return {row};")
    out("      default: return 0;")
    out("    endcase")
    out("  endfunction")
    out("")

    # lane and rank of each row
    out("  function automatic int row_lane(input int lanes, input int row);")
    out("    case (lanes * 100 + row)")
    for s in schedules:
        for lane, rows in enumerate(s.lane_rows):
            for row in rows:
                out(f"      {s.lanes * 100 + row}: return {lane};")
    out("      default: return 0;")
    out("    endcase")
    out("  endfunction")
    out("")
    out("  function automatic int row_rank(input int lanes, input int row);")
    out("    case (lanes * 100 + row)")
    for s in schedules:
        for rows in s.lane_rows:
            for rank, row in enumerate(rows):
                out(f"      {s.lanes * 100 + row}: return {rank};")
    out("      default: return 0;")
    out("    endcase")
    out("  endfunction")
    out("")

    # column of each slot, 0 in the weight slots
    out("  function automatic logic [4:0] slot_column(input int lanes, input logic [SLOT_WIDTH-1:0] slot);")
    out("    logic [4:0] column;")
    out("    column = 5'd0;")
    out("    case (lanes)")
    for s in schedules:
        out(f"      {s.lanes}: begin")
        for column in range(ROWS, 0, -1):
            low = s.column_start[column]
            high = low + s.spans[column] - 1
            if low == 0:
                out(f"        if (slot <= {SLOT_WIDTH}'d{high}) column = 5'd{column};")
            else:
                out(f"        if (slot >= {SLOT_WIDTH}'d{low} && slot <= {SLOT_WIDTH}'d{high}) column = 5'd{column};")
        out("      end")
    out("      default: column = 5'd0;")
    out("    endcase")
    out("    return column;")
    out("  endfunction")
    out("")

    # span boundaries shared by every lane: first, last (msb first)
    out("  function automatic logic [1:0] slot_span(input int lanes, input logic [SLOT_WIDTH-1:0] slot);")
    out("    logic [1:0] span;")
    out("    span = 2'b00;")
    out("    case (lanes)")
    for s in schedules:
        firsts = [s.column_start[c] for c in range(ROWS, 0, -1)] + [s.weight_start]
        lasts = [s.column_start[c] + s.spans[c] - 1 for c in range(ROWS, 0, -1)] + [s.slots - 1]
        out(f"      {s.lanes}: begin")
        out("        case (slot)")
        for slot in sorted(set(firsts) | set(lasts)):
            value = (int(slot in firsts) << 1) | int(slot in lasts)
            out(f"          {SLOT_WIDTH}'d{slot}: span = 2'b{value:02b};")
        out("          default: span = 2'b00;")
        out("        endcase")
        out("      end")
    out("      default: span = 2'b00;")
    out("    endcase")
    out("    return span;")
    out("  endfunction")
    out("")

    # per lane entry of each slot
    out("  // valid, weight, part, first, last, rank, address")
    out("  function automatic logic [ENTRY_WIDTH-1:0] lane_entry(input int lanes, input int lane,")
    out("                                                        input logic [SLOT_WIDTH-1:0] slot);")
    out("    logic [ENTRY_WIDTH-1:0] entry;")
    out("    entry = '0;")
    out("    case (lanes * 10 + lane)")
    for s in schedules:
        for lane, table in enumerate(s.entries):
            out(f"      {s.lanes * 10 + lane}: begin")
            out("        case (slot)")
            for slot in sorted(table):
                out(f"          {SLOT_WIDTH}'d{slot}: entry = {LANE_WORD_WIDTH}'h{lane_word(table[slot]):0{(LANE_WORD_WIDTH + 3) // 4}x};")
            out("          default: entry = '0;")
            out("        endcase")
            out("      end")
    out("      default: entry = '0;")
    out("    endcase")
    out("    return entry;")
    out("  endfunction")
    out("")
    out("endpackage")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="check and print, write nothing")
    parser.add_argument("-o", "--output", type=pathlib.Path,
                        default=pathlib.Path(__file__).resolve().parent / "dpd_sched_pkg.sv")
    args = parser.parse_args()

    schedules = []
    for lanes in LANE_COUNTS:
        schedule = Schedule(lanes)
        try:
            schedule.check()
        except ValueError as error:
            print(f"LANES={lanes}: {error}", file=sys.stderr)
            return 1
        counts = [sum(1 for e in t.values() if not e["weight"]) for t in schedule.entries]
        print(f"LANES={lanes}: {schedule.slots} slots ({schedule.weight_start} factor, "
              f"{schedule.weight_slots} weight), entries per lane {counts}")
        schedules.append(schedule)

    if not args.check:
        args.output.write_text(emit_package(schedules))
    return 0


if __name__ == "__main__":
    sys.exit(main())
