#!/usr/bin/env python3
# ==============================================================================
# wgu_throughput.py
# Cycle model of pass sequencing and bank arbitration
# ==============================================================================

import argparse
import random
import statistics
import sys
from collections import deque
from dataclasses import dataclass

# ------------------------------------------------------------------------------
# Sizes and latencies (cycles)
# ------------------------------------------------------------------------------

ROWS                = 1024
COLUMNS             = 2048
NONZEROS_PER_LANE   = 1024
BANKS               = 16
ROWS_PER_WORD       = 4
COL_QUEUE_DEPTH     = 8

START_LATENCY       = 1   # command applied to first table read
TABLE_LATENCY       = 2   # table read to word register
ROW_COMMAND_LATENCY = 3   # row port to the walker's row queue
ROW_CREDIT_LATENCY  = 3   # row queue pop to the top's row credit
REQUEST_LATENCY     = 2   # walker issue to head of the store queue
CREDIT_LATENCY      = 3   # bank grant to the walker's request credit
DONE_LATENCY        = 3   # lane end pulse to done

FULL_LIMIT   = 1400
RANDOM_LIMIT = 1370

ARBITERS = ("round-robin", "most-left")


@dataclass(frozen=True)
class Settings:
    row_queue_depth:  int = 4
    row_buffer_words: int = 1   # table words the top holds per lane
    table_reads:      int = 1   # table words read a cycle
    row_commands:     int = 1   # row commands a cycle at each tile
    pipeline_latency: int = 25  # last grant to last accumulator write


# ------------------------------------------------------------------------------
# Masks
# ------------------------------------------------------------------------------

def composition(rng, total, parts):
    """Random row lengths of one lane, summing to total."""
    cuts = sorted(rng.randint(0, total) for _ in range(parts - 1))
    bounds = [0] + cuts + [total]
    return [bounds[index + 1] - bounds[index] for index in range(parts)]


def row_banks(rng, length):
    """Banks of one row's nonzeros, columns distinct and in order."""
    return [column % BANKS for column in sorted(rng.sample(range(COLUMNS), length))]


def lane_lengths(family, rng, slots, nlanes):
    """Row lengths of one lane for a mask family."""
    if family == "random":
        return composition(rng, NONZEROS_PER_LANE, slots)

    bands = {
        "empty leading band": (0, ROWS // 2),
        "empty middle band": (ROWS // 4, 3 * ROWS // 4),
        "empty trailing band": (ROWS // 2, ROWS),
    }
    if family in bands:
        first, last = bands[family]
        carrying = [slot for slot in range(slots) if not first <= slot * nlanes < last]
        lengths = [0] * slots
        for slot, length in zip(carrying, composition(rng, NONZEROS_PER_LANE, len(carrying))):
            lengths[slot] = length
        return lengths

    if family in ("short rows leading", "short rows mixed"):
        long_rows = slots // 8
        short_rows = slots - long_rows
        long_lengths = composition(rng, NONZEROS_PER_LANE - short_rows, long_rows)
        if family == "short rows leading":
            return [1] * short_rows + long_lengths
        lengths = [1] * short_rows + long_lengths
        rng.shuffle(lengths)
        return lengths

    if family in ("long row", "long last row"):
        slot = slots - 1 if family == "long last row" else rng.randrange(slots)
        lengths = [0] * slots
        lengths[slot] = NONZEROS_PER_LANE
        return lengths

    raise ValueError("unknown mask family %s" % family)


FAMILIES = (
    "random",
    "empty leading band",
    "empty middle band",
    "empty trailing band",
    "short rows leading",
    "short rows mixed",
    "long row",
    "long last row",
)


def make_mask(family, rng, lanes_per_tile):
    """Per lane, per slot, the banks of the row's nonzeros."""
    nlanes = 4 * lanes_per_tile
    slots = ROWS // nlanes
    mask = []
    for _ in range(nlanes):
        lengths = lane_lengths(family, rng, slots, nlanes)
        mask.append([row_banks(rng, length) for length in lengths])
    return mask


# ------------------------------------------------------------------------------
# Pass simulation
# ------------------------------------------------------------------------------

def simulate(mask, lanes_per_tile, arbiter, settings=Settings()):
    """Cycles from pass start to done for one mask."""
    nlanes = 4 * lanes_per_tile
    tiles = 4

    # Lane-major table, empty words skipped by their flags
    words = []
    for slots in mask:
        lane_words = [slots[index:index + ROWS_PER_WORD]
                      for index in range(0, len(slots), ROWS_PER_WORD)]
        words.append(deque(word for word in lane_words if any(word)))

    left = [sum(len(row) for row in slots) for slots in mask]
    row_buffer = [deque() for _ in range(nlanes)]
    table_arrival = [None] * nlanes
    table_data = [None] * nlanes
    row_credits = [settings.row_queue_depth] * nlanes
    row_queue = [deque() for _ in range(nlanes)]
    current = [None] * nlanes
    request_credits = [COL_QUEUE_DEPTH] * nlanes
    store_queue = [deque() for _ in range(nlanes)]
    row_credit_returns = deque()
    request_credit_returns = deque()

    table_pointer = 0
    port_pointer = [0] * tiles
    bank_pointer = [0] * BANKS
    last_grant = [None] * nlanes
    walker_end = [0] * nlanes

    cycle = START_LATENCY
    while True:

        # Arrivals
        while row_credit_returns and row_credit_returns[0][0] <= cycle:
            row_credits[row_credit_returns.popleft()[1]] += 1
        while request_credit_returns and request_credit_returns[0][0] <= cycle:
            request_credits[request_credit_returns.popleft()[1]] += 1
        for lane in range(nlanes):
            if table_arrival[lane] is not None and table_arrival[lane] <= cycle:
                row_buffer[lane].extend(table_data[lane])
                table_arrival[lane] = None

        # Bank grant
        contenders = {}
        for lane in range(nlanes):
            queue = store_queue[lane]
            if queue and queue[0][0] <= cycle:
                contenders.setdefault(queue[0][1], []).append(lane)
        for bank, lanes in contenders.items():
            if len(lanes) == 1:
                winner = lanes[0]
            elif arbiter == "round-robin":
                winner = min(lanes, key=lambda lane: (lane - bank_pointer[bank]) % nlanes)
            else:
                winner = min(lanes, key=lambda lane: (-left[lane],
                                                      (lane - bank_pointer[bank]) % nlanes))
            bank_pointer[bank] = (winner + 1) % nlanes
            store_queue[winner].popleft()
            request_credit_returns.append((cycle + CREDIT_LATENCY, winner))
            left[winner] -= 1
            last_grant[winner] = cycle

        # Walkers
        for lane in range(nlanes):
            if current[lane] is None and row_queue[lane] and row_queue[lane][0][0] <= cycle:
                current[lane] = deque(row_queue[lane].popleft()[1])
                row_credit_returns.append((cycle + ROW_CREDIT_LATENCY, lane))
            row = current[lane]
            if row is None:
                continue

            # An empty row still takes one walker cycle
            if row and request_credits[lane] > 0:
                store_queue[lane].append((cycle + REQUEST_LATENCY, row.popleft()))
                request_credits[lane] -= 1
            if not row:
                current[lane] = None
                walker_end[lane] = cycle

        # Row ports
        for tile in range(tiles):
            for _ in range(settings.row_commands):
                for step in range(lanes_per_tile):
                    local = (port_pointer[tile] + step) % lanes_per_tile
                    lane = tile * lanes_per_tile + local
                    if row_buffer[lane] and row_credits[lane] > 0:
                        row_queue[lane].append((cycle + ROW_COMMAND_LATENCY,
                                                row_buffer[lane].popleft()))
                        row_credits[lane] -= 1
                        port_pointer[tile] = (local + 1) % lanes_per_tile
                        break

        # Table reads
        reads = 0
        for step in range(nlanes):
            lane = (table_pointer + step) % nlanes
            room = len(row_buffer[lane]) <= (settings.row_buffer_words - 1) * ROWS_PER_WORD
            if (words[lane] and table_arrival[lane] is None and room
                    and row_credits[lane] > 0):
                table_arrival[lane] = cycle + TABLE_LATENCY
                table_data[lane] = words[lane].popleft()
                table_pointer = (lane + 1) % nlanes
                reads += 1
                if reads == settings.table_reads:
                    break

        busy = any(words[lane] or row_buffer[lane] or table_arrival[lane] is not None
                   or row_queue[lane] or current[lane] is not None or store_queue[lane]
                   for lane in range(nlanes))
        if not busy:
            break
        cycle += 1

    lane_ends = []
    for lane in range(nlanes):
        end = walker_end[lane] + 1
        if last_grant[lane] is not None:
            end = max(end, last_grant[lane] + settings.pipeline_latency)
        lane_ends.append(end)
    return max(lane_ends) + DONE_LATENCY


# ------------------------------------------------------------------------------
# Study
# ------------------------------------------------------------------------------

def run_study(seed, random_masks, other_masks, sizes, families, settings):
    rng = random.Random(seed)
    results = []
    for lanes_per_tile in sizes:
        for family in families:
            count = random_masks if family == "random" else other_masks
            cycles = {arbiter: [] for arbiter in ARBITERS}
            for _ in range(count):
                mask = make_mask(family, rng, lanes_per_tile)
                for arbiter in ARBITERS:
                    cycles[arbiter].append(simulate(mask, lanes_per_tile, arbiter, settings))
            for arbiter in ARBITERS:
                values = cycles[arbiter]
                limit = RANDOM_LIMIT if family == "random" else FULL_LIMIT
                results.append({
                    "size": lanes_per_tile,
                    "family": family,
                    "arbiter": arbiter,
                    "masks": count,
                    "min": min(values),
                    "mean": statistics.mean(values),
                    "max": max(values),
                    "limit": limit,
                })
    return results


def format_table(results):
    header = ("Lanes/tile", "Mask family", "Arbiter", "Masks", "Min", "Mean", "Max", "Limit",
              "Result")
    rows = []
    for entry in results:
        verdict = "pass" if entry["max"] <= entry["limit"] else "FAIL"
        rows.append((str(entry["size"]), entry["family"], entry["arbiter"], str(entry["masks"]),
                     str(entry["min"]), "%.1f" % entry["mean"], str(entry["max"]),
                     str(entry["limit"]), verdict))
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(),
             rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def chosen_passes(results):
    return all(entry["max"] <= entry["limit"] for entry in results
               if entry["arbiter"] == "round-robin")


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Pass cycle study of the sequencer and store")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random-masks", type=int, default=150)
    parser.add_argument("--other-masks", type=int, default=20)
    parser.add_argument("--sizes", type=int, nargs="+", default=[2, 1], choices=[1, 2])
    parser.add_argument("--families", nargs="+", default=list(FAMILIES), choices=FAMILIES)
    parser.add_argument("--row-queue-depth", type=int, default=Settings.row_queue_depth)
    parser.add_argument("--row-buffer-words", type=int, default=Settings.row_buffer_words)
    parser.add_argument("--table-reads", type=int, default=Settings.table_reads)
    parser.add_argument("--row-commands", type=int, default=Settings.row_commands)
    parser.add_argument("--pipeline-latency", type=int, default=Settings.pipeline_latency)
    parser.add_argument("--table", help="write the result table to this file")
    arguments = parser.parse_args()

    settings = Settings(arguments.row_queue_depth, arguments.row_buffer_words,
                        arguments.table_reads, arguments.row_commands,
                        arguments.pipeline_latency)
    results = run_study(arguments.seed, arguments.random_masks, arguments.other_masks,
                        arguments.sizes, arguments.families, settings)
    table = format_table(results)
    print(table)

    if arguments.table:
        with open(arguments.table, "w") as handle:
            handle.write(table + "\n")

    passed = chosen_passes(results)
    print("round-robin arbiter: %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
