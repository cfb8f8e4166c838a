#!/usr/bin/env python3
# ==============================================================================
# wgu_throughput.py
# Cycle model of pass sequencing and bank arbitration
# ==============================================================================

import argparse
import heapq
import itertools
import os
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

# Latencies of the RTL, measured by probes on full passes at both sizes (Run 121).
# A step that happens in cycle c and enables another in cycle c + n has latency n.
START_LATENCY       = 8   # command applied to the first table read
TABLE_LATENCY       = 4   # table read to the first row command of its word
ROW_COMMAND_LATENCY = 3   # row command to the push into the walker's queue
ROW_CREDIT_LATENCY  = 4   # walker's credit pulse to a row command it allows
REQUEST_LATENCY     = 2   # walker issue to the bank request
CREDIT_LATENCY      = 3   # bank grant to a request it allows
PIPELINE_LATENCY    = 19  # last bank grant to the lane's end pulse
DONE_LATENCY        = 3   # last lane end pulse to done
LANE_START_LATENCY  = 7   # command applied to the walkers' first pop

# Table load, from the load decoder and sequencer RTL (not measured)
BEAT_WRITES          = 8   # table words written from one row-pointer beat, one a cycle
PACKET_GAP           = 2   # cycles without a table write at each packet's header
LAST_BEAT_LATENCY    = 16  # last beat accepted to its last table write, behind another beat
SINGLE_BEAT_LATENCY  = 9   # the same for a packet of one beat
TABLE_OPEN_LATENCY   = 17  # last table write to the first table read (12 of flush hold)
WRITE_ROW_LATENCY    = 2   # table write to the first row command of its word, on write
READ_BACK_LATENCY    = 4   # table write to the first read of that word
FLUSH_HOLD           = 12  # payload held behind a header that flushes the lane queues

# Lane word stores, from the register stages of the load, row and walker paths (not measured)
BEAT_STORE_LATENCY  = 7   # beat accepted to its words readable in the lane stores
STORE_PORT_CYCLES   = 2   # row-port cycles of one table word, sent half a word a cycle
STORE_ROW_LATENCY   = 2   # store read to the push of the row into the walker's stage
STAGE_DEPTH         = 4   # rows between a lane's store and its walker
STORE_SOURCES       = ("beats", "writes")

# Every full pass must end within FULL_LIMIT. Samples of random columns are
# held below it by the tail expected beyond them: the worst of 1,000 masks of
# a family within FAMILY_LIMIT, the worst of 10,000 random masks within
# RANDOM_LIMIT (Plan, section 12.8).
FULL_LIMIT   = 1400
FAMILY_LIMIT = 1376
RANDOM_LIMIT = 1384

ARBITERS = ("round-robin", "most-left")
# Further policies are studied on request only, so the default tables keep their rows
ARBITER_CHOICES = ARBITERS + ("oldest-first", "oldest-registered", "oldest-head", "longest-queue")
BANK_MAPS = ("modulo", "xor")
PREFETCH = ("off", "on", "back-to-back")

# Beats of each row-pointer packet of a table load
LOAD_ORDERS = {
    "in order": [list(range(32))],
    "four packets": [list(range(first, first + 8)) for first in range(0, 32, 8)],
    "twice": [list(range(32)), list(range(32))],
    "backwards": [[beat] for beat in range(31, -1, -1)],
    "beat 0 again": [list(range(32)), [0]],
    "beat 31 again": [list(range(32)), [31]],
}


@dataclass(frozen=True)
class Settings:
    row_queue_depth:  int = 4
    row_buffer_words: int = 1   # table words the top holds per lane
    table_reads:      int = 1   # table words read a cycle
    row_commands:     int = 1   # row commands a cycle at each tile
    pipeline_latency: int = PIPELINE_LATENCY
    drop_empty_rows:  bool = True  # the lane drops an empty row at its queue input
    prefetch:         str = "off"
    prefetch_cycles:  int = None  # table stable to command, or until the prefetch rests
    request_credits:  int = COL_QUEUE_DEPTH  # walker requests outstanding at the store
    store_window:     int = 1   # queued requests of a lane a bank may grant, from the head
    banks:            int = BANKS
    bank_map:         str = "modulo"
    lead:             int = None  # last row-pointer beat to command, with the load modelled
    load_order:       str = "in order"
    stream_on_write:  bool = False  # lane streams taken from the table writes
    lanes_alternate:  bool = False  # size 1 beat written one word of each lane in turn
    lane_store:       bool = False  # every lane keeps its table words, written in place
    lane_store_words: int = None  # words a lane store holds (default: the whole lane)
    store_source:     str = "beats"  # stores written from the load beats or the table writes
    store_latency:    int = BEAT_STORE_LATENCY  # beat accepted to its words and flags in the stores
    issue_latency:    int = STORE_ROW_LATENCY  # store issue to the row's push into the stage
    stage_depth:      int = STAGE_DEPTH  # rows in the issue's stages and its stage
    issue_start:      int = None  # command applied to the issue's first word (default: in step
                                  # with the walkers' start)


# ------------------------------------------------------------------------------
# Masks
# ------------------------------------------------------------------------------

def composition(rng, total, parts):
    """Random row lengths of one lane, summing to total."""
    cuts = sorted(rng.randint(0, total) for _ in range(parts - 1))
    bounds = [0] + cuts + [total]
    return [bounds[index + 1] - bounds[index] for index in range(parts)]


def row_columns(rng, length):
    """Columns of one row's nonzeros, distinct and in order."""
    return sorted(rng.sample(range(COLUMNS), length))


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

    if family in SHORT_ROWS_PER_WORD:
        count = SHORT_ROWS_PER_WORD[family]
        words = slots // ROWS_PER_WORD
        lengths = [0] * slots
        for word in range(words - 1):
            for row in range(count):
                lengths[word * ROWS_PER_WORD + row] = 1
        lengths[slots - 1] = NONZEROS_PER_LANE - (words - 1) * count
        return lengths

    if family == BENCH_SHORT_ROWS:
        lengths = [0] * slots
        for slot in range(0, 121, ROWS_PER_WORD):
            lengths[slot] = 1
        lengths[slots - 1] = NONZEROS_PER_LANE - sum(lengths)
        return lengths

    if family in ("long row", "long last row"):
        slot = slots - 1 if family == "long last row" else rng.randrange(slots)
        lengths = [0] * slots
        lengths[slot] = NONZEROS_PER_LANE
        return lengths

    raise ValueError("unknown mask family %s" % family)


# Every table word of a lane but the last holds this many rows of one nonzero,
# from its first slot on, and the lane's last slot holds the rest
SHORT_ROWS_PER_WORD = {
    "1 short row per word": 1,
    "2 short rows per word": 2,
    "3 short rows per word": 3,
    "4 short rows per word": 4,
}

# One nonzero in each of slots 0, 4, ..., 120 and the rest in the last slot,
# with every column drawn alone from all 2,048 as the top-level testbench does
BENCH_SHORT_ROWS = "short rows to slot 120"

FAMILIES = (
    "random",
    "empty leading band",
    "empty middle band",
    "empty trailing band",
    "short rows leading",
    "short rows mixed",
    "long row",
    "long last row",
) + tuple(SHORT_ROWS_PER_WORD)


# Families studied on request only, so the default study draws the same masks
FAMILY_CHOICES = FAMILIES + (BENCH_SHORT_ROWS,)


def make_columns(family, rng, lanes_per_tile):
    """Per lane, per slot, the columns of the row's nonzeros."""
    nlanes = 4 * lanes_per_tile
    slots = ROWS // nlanes
    columns = []
    for _ in range(nlanes):
        lengths = lane_lengths(family, rng, slots, nlanes)
        if family == BENCH_SHORT_ROWS:
            entries = [rng.randrange(COLUMNS) for _ in range(NONZEROS_PER_LANE)]
            ends = list(itertools.accumulate(lengths))
            columns.append([entries[end - length:end] for end, length in zip(ends, lengths)])
        else:
            columns.append([row_columns(rng, length) for length in lengths])
    return columns


def bank_of(column, banks=BANKS, bank_map="modulo"):
    if bank_map == "xor":
        folded = 0
        while column:
            folded ^= column % banks
            column //= banks
        return folded
    return column % banks


def banks_of(columns, banks=BANKS, bank_map="modulo"):
    return [[[bank_of(column, banks, bank_map) for column in row] for row in slots]
            for slots in columns]


def make_mask(family, rng, lanes_per_tile, banks=BANKS, bank_map="modulo"):
    """Per lane, per slot, the banks of the row's nonzeros."""
    return banks_of(make_columns(family, rng, lanes_per_tile), banks, bank_map)


# ------------------------------------------------------------------------------
# Mask files
# ------------------------------------------------------------------------------

# A mask is kept as the row-pointer entries in row order (rows.hex) and each
# lane's column indices, lane after lane (columns.hex), one hex value a line,
# as a testbench loads them with $readmemh.

def write_mask(columns, directory):
    nlanes = len(columns)
    ends = [None] * ROWS
    for lane, slots in enumerate(columns):
        end = 0
        for slot, row in enumerate(slots):
            end += len(row)
            ends[slot * nlanes + lane] = end
    with open(os.path.join(directory, "rows.hex"), "w") as handle:
        handle.writelines("%04x\n" % end for end in ends)
    with open(os.path.join(directory, "columns.hex"), "w") as handle:
        for slots in columns:
            entries = [column for row in slots for column in row]
            entries += [0] * (NONZEROS_PER_LANE - len(entries))
            handle.writelines("%03x\n" % column for column in entries)


def read_mask(directory, lanes_per_tile):
    nlanes = 4 * lanes_per_tile
    with open(os.path.join(directory, "rows.hex")) as handle:
        ends = [int(line, 16) for line in handle if line.strip()]
    with open(os.path.join(directory, "columns.hex")) as handle:
        entries = [int(line, 16) for line in handle if line.strip()]
    if len(ends) != ROWS or len(entries) != nlanes * NONZEROS_PER_LANE:
        raise ValueError("mask in %s does not hold %d rows and %d lanes"
                         % (directory, ROWS, nlanes))
    columns = []
    for lane in range(nlanes):
        lane_entries = entries[lane * NONZEROS_PER_LANE:(lane + 1) * NONZEROS_PER_LANE]
        previous = 0
        slots = []
        for slot in range(ROWS // nlanes):
            end = ends[slot * nlanes + lane]
            if not previous <= end <= NONZEROS_PER_LANE:
                raise ValueError("row %d of lane %d ends at %d after %d"
                                 % (slot * nlanes + lane, lane, end, previous))
            slots.append(lane_entries[previous:end])
            previous = end
        columns.append(slots)
    return columns


# ------------------------------------------------------------------------------
# Table load
# ------------------------------------------------------------------------------

def packet_writes(beats, lanes_per_tile, lanes_alternate=False):
    """Table words of a row-pointer packet as (lane, word), in the order written.

    At size 1 a beat holds two words of every lane, written back to back, or
    with lanes_alternate the first word of every lane and then the second.
    """
    writes = []
    for beat in beats:
        for index in range(BEAT_WRITES):
            if lanes_per_tile == 2:
                writes.append((index, beat))
            elif lanes_alternate:
                writes.append((index % 4, 2 * beat + index // 4))
            else:
                writes.append((index // 2, 2 * beat + index % 2))
    return writes


class TableLoad:
    """Row-pointer packets written into the table one word a cycle."""

    def __init__(self, mask, lanes_per_tile, order, lanes_alternate=False):
        nlanes = 4 * lanes_per_tile
        self.contents = [[slots[index:index + ROWS_PER_WORD]
                          for index in range(0, len(slots), ROWS_PER_WORD)] for slots in mask]
        self.words = len(self.contents[0])
        self.packets = deque(packet_writes(beats, lanes_per_tile, lanes_alternate)
                             for beats in LOAD_ORDERS[order])
        self.last_packet_beats = len(LOAD_ORDERS[order][-1])
        self.pending = deque()
        self.hold = 0
        self.checked = True
        self.flags = [[True] * self.words for _ in range(nlanes)]
        self.written = [[None] * self.words for _ in range(nlanes)]
        self.last_word = [None] * nlanes
        self.last_write = None
        self.position = 0
        self.beat_accepted = None

    def open(self):
        return bool(self.pending) or bool(self.packets)

    def step(self, cycle, flush=None):
        """Table write (lane, word) of this cycle, or None.

        Each packet starts with its header cycles. At the last of them
        flush(writes) tells whether the packet restarts the lane streams, and
        the payload is then held while the queues are flushed.
        """
        if not self.pending and self.packets:
            self.pending = deque(self.packets.popleft())
            self.hold = PACKET_GAP
            self.checked = flush is None
            self.position = 0
        if self.hold:
            self.hold -= 1
            if not self.hold and not self.checked:
                self.checked = True
                if flush(self.pending):
                    self.hold = FLUSH_HOLD
            return None
        if not self.pending:
            return None
        lane, word = self.pending.popleft()
        self.write(lane, word, cycle)

        # The first beat of a packet is written as soon as it is accepted and
        # every later one waits behind the beat before it
        if self.position % BEAT_WRITES == 0:
            latency = SINGLE_BEAT_LATENCY if self.position == 0 else LAST_BEAT_LATENCY
            self.beat_accepted = cycle - latency + BEAT_WRITES - 1
        self.position += 1
        if not self.open():
            self.last_write = cycle
        return lane, word

    def write(self, lane, word, cycle):
        # A word's flag is exact only when the lane's previous word was the
        # last one written to it, and every write also marks the next word.
        known = word == 0 or self.last_word[lane] == word - 1
        self.flags[lane][word] = not known or any(self.contents[lane][word])
        if word + 1 < self.words:
            self.flags[lane][word + 1] = True
        self.written[lane][word] = cycle
        self.last_word[lane] = word

    def command_before_write(self):
        """Cycles from the edge accepting the last beat to the last table write."""
        return LAST_BEAT_LATENCY if self.last_packet_beats > 1 else SINGLE_BEAT_LATENCY


# ------------------------------------------------------------------------------
# Pass simulation
# ------------------------------------------------------------------------------

def simulate(mask, lanes_per_tile, arbiter, settings=Settings(), trace=None):
    """Cycles from the pass command to done for one mask."""
    passes = 2 if settings.prefetch == "back-to-back" else 1
    return run_passes(mask, lanes_per_tile, arbiter, settings, passes, trace)[-1]


def run_passes(mask, lanes_per_tile, arbiter, settings, passes, trace=None):
    """Cycles from command to done of each of a run of passes over one mask."""
    nlanes = 4 * lanes_per_tile
    tiles = 4

    # Lane-major table, empty words skipped by their flags
    table = []
    for slots in mask:
        lane_words = [slots[index:index + ROWS_PER_WORD]
                      for index in range(0, len(slots), ROWS_PER_WORD)]
        table.append([word for word in lane_words if any(word)])

    # Table load ahead of the command
    load = None
    if settings.lead is not None:
        if settings.prefetch != "on" or passes != 1:
            raise ValueError("a modelled table load takes one pass with prefetch on")
        load = TableLoad(mask, lanes_per_tile, settings.load_order, settings.lanes_alternate)
    on_write = settings.stream_on_write
    if on_write and load is None:
        raise ValueError("streams on write need the table load (a lead)")
    store = settings.lane_store
    if store and (load is None or on_write):
        raise ValueError("lane stores need the table load (a lead) and no streams on write")

    # Work of a pass: one grant a nonzero and one end token a lane
    nonzeros = sum(len(row) for slots in mask for row in slots)
    outstanding = [nonzeros + nlanes] * passes

    words = [deque() for _ in range(nlanes)]
    left = [passes * sum(len(row) for row in slots) for slots in mask]
    row_buffer = [deque() for _ in range(nlanes)]
    buffer_rows = [deque() for _ in range(nlanes)]
    table_arrival = [None] * nlanes
    table_data = [None] * nlanes
    token_due = [False] * nlanes
    row_credits = [settings.row_queue_depth] * nlanes
    row_queue = [deque() for _ in range(nlanes)]
    current = [None] * nlanes
    request_credits = [settings.request_credits] * nlanes
    issued = [0] * nlanes
    requests = [passes * sum(len(row) for row in slots) for slots in mask]
    store_queue = [deque() for _ in range(nlanes)]
    head_grant = [-1] * nlanes
    previous_ready = [None] * nlanes
    previous_granted = set()
    # A dropped row returns its credit earlier in its path than a popped one,
    # and the lane sends one credit a cycle, so returns are kept in a heap
    row_credit_returns = []
    credit_pulses = [set() for _ in range(nlanes)]
    request_credit_returns = deque()

    def return_row_credit(lane, cycle):
        while cycle in credit_pulses[lane]:
            cycle += 1
        credit_pulses[lane].add(cycle)
        heapq.heappush(row_credit_returns, (cycle + ROW_CREDIT_LATENCY, lane))

    table_pointer = 0
    port_pointer = [0] * tiles
    bank_pointer = [0] * settings.banks
    last_grant = [[None] * nlanes for _ in range(passes)]
    token_pop = [[None] * nlanes for _ in range(passes)]
    command = [None] * passes
    lane_start = [None] * passes
    done = [None] * passes

    # Sequencer start
    # With the load modelled, the table opens, the command is applied and the
    # tokens are allowed only once its last write is known.
    cycle = 0
    if load is not None:
        table_start = None
    elif settings.prefetch == "off":
        command[0] = 0
        table_start = START_LATENCY
    else:
        command[0] = settings.prefetch_cycles
        table_start = 0
    if command[0] is not None:
        lane_start[0] = command[0] + LANE_START_LATENCY
    token_start = table_start
    reading = 0
    for lane in range(nlanes):
        if load is None:
            words[lane].extend((0, word) for word in table[lane])
        token_due[lane] = True

    # Streams on write
    # A lane takes the word just written when it is the next word of its
    # stream and its buffer has room, and otherwise reads it back once the
    # load has ended. A packet that writes below a lane's stream flushes them.
    next_word = [0] * nlanes
    intakes = deque()

    def candidate(lane):
        word = next_word[lane]
        while word < load.words and not load.flags[lane][word]:
            word += 1
        if not load.open():
            next_word[lane] = word
        return word if word < load.words else None

    def flush_streams(writes):
        first = {}
        for lane, word in writes:
            first.setdefault(lane, word)
        if all(next_word[lane] <= word for lane, word in first.items()):
            return False
        for lane in range(nlanes):
            row_queue[lane].clear()
            row_buffer[lane].clear()
            buffer_rows[lane].clear()
            table_arrival[lane] = None
            next_word[lane] = 0
            row_credits[lane] = settings.row_queue_depth
            credit_pulses[lane].clear()
        row_credit_returns.clear()
        intakes.clear()
        return True

    # Lane word stores
    # The load is written out first, because the stores take every write in
    # place and nothing in it depends on the pass. A store smaller than the
    # lane holds the lowest words, and the table gives out the words above
    # it one a cycle as the rows of the words below them leave.
    if store:
        lane_words = load.words
        capacity = min(settings.lane_store_words or lane_words, lane_words)
        schedule = []
        while load.open():
            write = load.step(cycle)
            if write is not None:
                schedule.append((cycle, write, load.beat_accepted))
            cycle += 1
        cycle = 0
        command[0] = load.last_write - load.command_before_write() + settings.lead
        lane_start[0] = command[0] + LANE_START_LATENCY

        port_free = [0] * tiles
        store_complete = 0
        for written, (lane, word), accepted in schedule:
            if word >= capacity:
                continue
            if settings.store_source == "beats":
                ready_at = accepted + settings.store_latency
            else:
                tile = lane // lanes_per_tile
                start = max(written + WRITE_ROW_LATENCY, port_free[tile])
                port_free[tile] = start + STORE_PORT_CYCLES
                ready_at = start + STORE_PORT_CYCLES + ROW_COMMAND_LATENCY
            store_complete = max(store_complete, ready_at)
        if settings.issue_start is None:
            issue_start = max(lane_start[0] - settings.issue_latency - 1, store_complete)
        else:
            issue_start = max(command[0] + settings.issue_start, store_complete)
        read_back_start = load.last_write + READ_BACK_LATENCY

        issue_rows = [deque((slot // ROWS_PER_WORD, row) for slot, row in enumerate(slots) if row)
                      for slots in mask]
        issue_word = [0] * nlanes
        known_words = [capacity] * nlanes
        read_backs = [deque() for _ in range(nlanes)]
        next_read_back = [capacity] * nlanes
        word_passed = [[None] * lane_words for _ in range(nlanes)]
        token_issued = [False] * nlanes
        row_port_free = [0] * tiles

    while True:

        # Table write
        write = None
        if load is not None and load.open():
            write = load.step(cycle, flush_streams if on_write else None)
            if write is not None and on_write:
                intakes.append((cycle + WRITE_ROW_LATENCY - 1, write))
            if load.last_write == cycle:
                command[0] = cycle - load.command_before_write() + settings.lead
                pass_start = max(command[0], cycle)
                lane_start[0] = pass_start + LANE_START_LATENCY
                token_start = pass_start + START_LATENCY
                if not on_write:
                    table_start = cycle + TABLE_OPEN_LATENCY
                    token_start = max(token_start, table_start)
                    for lane in range(nlanes):
                        words[lane].extend((0, load.contents[lane][index])
                                           for index in range(load.words)
                                           if load.flags[lane][index])

        # Arrivals
        while row_credit_returns and row_credit_returns[0][0] <= cycle:
            row_credits[heapq.heappop(row_credit_returns)[1]] += 1
        while request_credit_returns and request_credit_returns[0][0] <= cycle:
            request_credits[request_credit_returns.popleft()[1]] += 1
        for lane in range(nlanes):
            if table_arrival[lane] is not None and table_arrival[lane] <= cycle:
                number, word = table_data[lane]
                row_buffer[lane].extend((number, row) for row in word)
                buffer_rows[lane].append(len(word))
                table_arrival[lane] = None

        # End token once the lane's last word is sent
        if token_start is not None and cycle >= token_start:
            for lane in range(nlanes):
                if (token_due[lane] and not row_buffer[lane] and table_arrival[lane] is None
                        and not (candidate(lane) is not None if on_write else words[lane])):
                    row_buffer[lane].append((reading, None))
                    token_due[lane] = False

        # Bank grant
        # With a window, requests behind a losing head are offered in order of
        # their place in the queue, each lane taking at most one grant a cycle.
        granted_banks = set()
        granted_lanes = set()
        queued_before = [sum(1 for entry in queue if entry[0] < cycle) for queue in store_queue]
        ready_now = [queue[0][0] if queue and queue[0][0] <= cycle else None
                     for queue in store_queue]
        ready_before = previous_ready
        granted_before = previous_granted
        for place in range(settings.store_window):
            contenders = {}
            for lane in range(nlanes):
                queue = store_queue[lane]
                if (lane not in granted_lanes and len(queue) > place
                        and queue[place][0] <= cycle and queue[place][1] not in granted_banks):
                    contenders.setdefault(queue[place][1], []).append(lane)
            for bank, lanes in contenders.items():
                if len(lanes) == 1:
                    winner = lanes[0]
                elif arbiter == "round-robin":
                    winner = min(lanes, key=lambda lane: (lane - bank_pointer[bank]) % nlanes)
                elif arbiter == "oldest-first":
                    winner = min(lanes, key=lambda lane: (store_queue[lane][place][0],
                                                          (lane - bank_pointer[bank]) % nlanes))
                elif arbiter == "oldest-registered":
                    # Ages compared a cycle ahead from the heads that stood
                    # then, so a head that is new in this cycle (its lane was
                    # granted last cycle, or had no head) ranks after the rest
                    winner = min(lanes, key=lambda lane: (
                        (1, 0) if lane in granted_before or ready_before[lane] is None
                        else (0, ready_before[lane]),
                        (lane - bank_pointer[bank]) % nlanes))
                elif arbiter == "longest-queue":
                    # Most requests queued at the start of the cycle, as a
                    # priority matrix from registered queue counts sees them
                    winner = min(lanes, key=lambda lane: (-queued_before[lane],
                                                          (lane - bank_pointer[bank]) % nlanes))
                elif arbiter == "oldest-head":
                    # Age from the cycle the request became its lane's head at
                    # the bank, as an age matrix of the heads records it
                    winner = min(lanes, key=lambda lane: (max(store_queue[lane][place][0],
                                                              head_grant[lane] + 1),
                                                          (lane - bank_pointer[bank]) % nlanes))
                else:
                    winner = min(lanes, key=lambda lane: (-left[lane],
                                                          (lane - bank_pointer[bank]) % nlanes))
                bank_pointer[bank] = (winner + 1) % nlanes
                number = store_queue[winner][place][2]
                del store_queue[winner][place]
                granted_banks.add(bank)
                granted_lanes.add(winner)
                head_grant[winner] = cycle
                request_credit_returns.append((cycle + CREDIT_LATENCY, winner))
                left[winner] -= 1
                last_grant[number][winner] = cycle
                outstanding[number] -= 1
        previous_ready = ready_now
        previous_granted = granted_lanes

        # Store state of each lane for the stall breakdown
        # A losing head counts as blocked when a ready request behind it is
        # for a bank that granted nobody in the cycle.
        if trace is not None:
            for lane in range(nlanes):
                ready = [entry for entry in store_queue[lane] if entry[0] <= cycle]
                if lane in granted_lanes:
                    state = "grant"
                elif not ready:
                    state = "empty"
                elif any(entry[1] not in granted_banks for entry in ready[1:]):
                    state = "blocked"
                else:
                    state = "lost"
                trace["store"][lane][cycle] = state

        # Walkers
        # A row popped in a cycle issues from the next one, and the next row is
        # popped in the cycle of the current row's last request, so rows follow
        # each other without a gap.
        for lane in range(nlanes):
            finishing = current[lane] is None
            if not finishing:
                number, row = current[lane]
                if row and request_credits[lane] > 0:
                    store_queue[lane].append((cycle + REQUEST_LATENCY, row.popleft(), number))
                    request_credits[lane] -= 1
                    issued[lane] += 1
                    if trace is not None:
                        trace["walker"][lane][cycle] = "issue"
                elif row and trace is not None:
                    trace["walker"][lane][cycle] = "credit"
                finishing = not row
            if finishing:
                current[lane] = None
            if not finishing or not row_queue[lane]:
                continue
            arrival, number, row = row_queue[lane][0]
            started = lane_start[number] is not None and cycle >= lane_start[number]
            if arrival <= cycle and started:
                row_queue[lane].popleft()
                if not store:
                    return_row_credit(lane, cycle)
                if row is None:
                    token_pop[number][lane] = cycle
                    outstanding[number] -= 1
                else:
                    current[lane] = (number, deque(row))

        # Walker state of each lane for the stall breakdown
        if trace is not None:
            for lane in range(nlanes):
                walker = trace["walker"][lane]
                if cycle in walker:
                    continue
                if lane_start[0] is None or cycle <= lane_start[0]:
                    walker[cycle] = "start"
                elif issued[lane] == requests[lane]:
                    walker[cycle] = "idle"
                else:
                    walker[cycle] = "row"

        # Store issue
        # From the pass start each lane sends its next nonempty row a cycle,
        # skipping empty rows and words, while its stage has room. It passes
        # a word that is not yet in the store only once the table has given it.
        if store and cycle >= issue_start:
            for lane in range(nlanes):
                while read_backs[lane] and read_backs[lane][0][0] <= cycle:
                    known_words[lane] = read_backs[lane].popleft()[1] + 1
                if trace is not None:
                    held = trace.setdefault("store_words", [0] * nlanes)
                    held[lane] = max(held[lane], known_words[lane] - issue_word[lane])
                rows = issue_rows[lane]
                target = min(rows[0][0] if rows else lane_words, known_words[lane])
                for word in range(issue_word[lane], target):
                    word_passed[lane][word] = cycle
                issue_word[lane] = max(issue_word[lane], target)
                if len(row_queue[lane]) >= settings.stage_depth:
                    continue
                if rows and rows[0][0] < known_words[lane]:
                    row_queue[lane].append((cycle + settings.issue_latency + 1, 0, rows.popleft()[1]))
                elif not rows and known_words[lane] == lane_words and not token_issued[lane]:
                    row_queue[lane].append((cycle + settings.issue_latency + 1, 0, None))
                    token_issued[lane] = True

        # Store read-back
        # The table gives out one word a cycle above a store that is smaller
        # than the lane, into the entry of the word a store size below it once
        # the lane has passed that word. Words flagged empty take a cycle too.
        if store and capacity < lane_words and cycle >= read_back_start:
            for step in range(nlanes):
                lane = (table_pointer + step) % nlanes
                word = next_read_back[lane]
                if word >= lane_words:
                    continue
                passed = word_passed[lane][word - capacity]
                if passed is None or passed > cycle - ROW_CREDIT_LATENCY:
                    continue
                tile = lane // lanes_per_tile
                start = max(cycle + TABLE_LATENCY, row_port_free[tile])
                row_port_free[tile] = start + STORE_PORT_CYCLES
                read_backs[lane].append((start + STORE_PORT_CYCLES + ROW_COMMAND_LATENCY, word))
                next_read_back[lane] += 1
                table_pointer = (lane + 1) % nlanes
                break

        # Table reads
        # A lane's word buffer empties at the edge after its last row command,
        # so the lane competes for the table from the cycle after that command.
        # On write, the table is read back only while no row-pointer packet
        # is open, and then in each cycle without a write.
        reads = 0
        if on_write and write is None and not load.open():
            bounded = token_start is not None and cycle >= token_start
            for step in range(nlanes):
                lane = (table_pointer + step) % nlanes
                if (table_arrival[lane] is not None or row_credits[lane] <= 0
                        or len(buffer_rows[lane]) >= settings.row_buffer_words):
                    continue
                word = candidate(lane)
                if word is None:
                    continue
                written = load.written[lane][word]
                if written is None and not bounded:
                    continue
                if written is not None and written > cycle - READ_BACK_LATENCY:
                    continue
                table_arrival[lane] = cycle + TABLE_LATENCY
                table_data[lane] = (0, load.contents[lane][word])
                next_word[lane] = word + 1
                table_pointer = (lane + 1) % nlanes
                reads += 1
                if reads == settings.table_reads:
                    break
        ready = table_start is not None and cycle >= table_start
        for step in range(nlanes if ready and not on_write else 0):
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

        # Row ports
        sent = False
        for tile in range(tiles):
            for _ in range(settings.row_commands):
                for step in range(lanes_per_tile):
                    local = (port_pointer[tile] + step) % lanes_per_tile
                    lane = tile * lanes_per_tile + local
                    if row_buffer[lane] and row_credits[lane] > 0:
                        number, row = row_buffer[lane].popleft()
                        if row is not None:
                            buffer_rows[lane][0] -= 1
                            if not buffer_rows[lane][0]:
                                buffer_rows[lane].popleft()
                        push = cycle + ROW_COMMAND_LATENCY
                        if row is None or row or not settings.drop_empty_rows:
                            row_queue[lane].append((push + 1, number, row))
                        else:
                            return_row_credit(lane, push)
                        row_credits[lane] -= 1
                        port_pointer[tile] = (local + 1) % lanes_per_tile
                        sent = True
                        break

        # Words taken from the write path
        # The word buffer loads in the cycle in which it is empty or sends its
        # last row, so the word's first row can go in the next cycle.
        while intakes and intakes[0][0] <= cycle:
            _, (lane, word) = intakes.popleft()
            if word != next_word[lane]:
                continue
            if not load.flags[lane][word]:
                next_word[lane] += 1
            elif (len(buffer_rows[lane]) + (table_arrival[lane] is not None)
                  < settings.row_buffer_words):
                row_buffer[lane].extend((0, row) for row in load.contents[lane][word])
                buffer_rows[lane].append(len(load.contents[lane][word]))
                next_word[lane] += 1

        stream_sent = not any(words[lane] or row_buffer[lane] or table_arrival[lane] is not None
                              or token_due[lane] for lane in range(nlanes))

        # Command after a prefetch that has come to rest
        if (command[0] is None and load is None and not reads and not sent
                and not row_credit_returns):
            if all(entry[0] <= cycle for queue in row_queue for entry in queue):
                command[0] = cycle + 1
                lane_start[0] = command[0] + LANE_START_LATENCY

        # Next pass's prefetch once this pass's stream is sent
        if stream_sent and reading + 1 < passes:
            reading += 1
            for lane in range(nlanes):
                words[lane].extend((reading, word) for word in table[lane])
                token_due[lane] = True

        # Done and the next command
        for number in range(passes):
            if done[number] is None and command[number] is not None and not outstanding[number]:
                lane_ends = []
                for lane in range(nlanes):
                    end = token_pop[number][lane] + 1
                    if last_grant[number][lane] is not None:
                        end = max(end, last_grant[number][lane] + settings.pipeline_latency)
                    lane_ends.append(end)
                done[number] = max(lane_ends) + DONE_LATENCY
                if number + 1 < passes:
                    command[number + 1] = done[number]
                    lane_start[number + 1] = done[number] + LANE_START_LATENCY
        if done[-1] is not None:
            break
        cycle += 1

    if trace is not None:
        trace["command"] = command[0]
    return [done[number] - command[number] for number in range(passes)]


# ------------------------------------------------------------------------------
# Stall breakdown
# ------------------------------------------------------------------------------

STALLS = ("lost", "blocked", "row", "credit")


def breakdown(mask, lanes_per_tile, arbiter, settings=Settings()):
    """Pass of one mask split into the last lane's bound and its stall cycles."""
    nlanes = 4 * lanes_per_tile
    trace = {"store": [{} for _ in range(nlanes)], "walker": [{} for _ in range(nlanes)]}
    cycles = simulate(mask, lanes_per_tile, arbiter, settings, trace)
    command = trace["command"]

    # A cycle without a ready request traces back to the walker's state in
    # the cycle that request would have been issued
    lanes = []
    for lane in range(nlanes):
        store = trace["store"][lane]
        grants = sorted(cycle for cycle, state in store.items() if state == "grant")
        counts = dict.fromkeys(("start", "grant", "idle", "issue") + STALLS, 0)
        for cycle in range(command, grants[-1] + 1 if grants else command):
            state = store.get(cycle, "empty")
            if state == "empty":
                state = trace["walker"][lane].get(cycle - REQUEST_LATENCY, "start")
            counts[state] += 1
        counts["lane"] = lane
        counts["last"] = grants[-1] - command if grants else None
        lanes.append(counts)

    if any(counts["idle"] or counts["issue"] for counts in lanes):
        raise RuntimeError("stall breakdown lost track of a request")
    last = max(lanes, key=lambda counts: -1 if counts["last"] is None else counts["last"])
    bound = last["start"] + last["grant"] - 1 + cycles - last["last"]
    if bound + sum(last[stall] for stall in STALLS) != cycles:
        raise RuntimeError("stall breakdown does not add up to the pass")
    return {
        "cycles": cycles,
        "lane": last["lane"],
        "start": last["start"],
        "grants": last["grant"],
        "end": cycles - last["last"],
        "bound": bound,
        "stalls": {stall: last[stall] for stall in STALLS},
        "lane_stalls": [sum(counts[stall] for stall in STALLS) for counts in lanes],
    }


def format_breakdown(entries, count):
    header = ("Mask", "Pass", "Lane", "Bound", "Lost", "Blocked", "Row", "Credit",
              "Lane min", "Lane mean")
    rows = []
    ranked = sorted(entries, key=lambda entry: (-entry[1]["cycles"], entry[0]))
    for index, entry in ranked[:count]:
        lane_stalls = entry["lane_stalls"]
        rows.append((str(index), str(entry["cycles"]), str(entry["lane"]), str(entry["bound"]))
                    + tuple(str(entry["stalls"][stall]) for stall in STALLS)
                    + (str(min(lane_stalls)), "%.1f" % statistics.mean(lane_stalls)))
    every = [entry for _, entry in entries]
    rows.append(("mean", "%.1f" % statistics.mean(entry["cycles"] for entry in every), "",
                 "%.1f" % statistics.mean(entry["bound"] for entry in every))
                + tuple("%.1f" % statistics.mean(entry["stalls"][stall] for entry in every)
                        for stall in STALLS)
                + ("%.1f" % statistics.mean(min(entry["lane_stalls"]) for entry in every),
                   "%.1f" % statistics.mean(statistics.mean(entry["lane_stalls"])
                                            for entry in every)))
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.rjust(width) for text, width in zip(header, widths)), rule]
    lines += ["  ".join(text.rjust(width) for text, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


# ------------------------------------------------------------------------------
# Study
# ------------------------------------------------------------------------------

def run_study(seed, random_masks, other_masks, sizes, families, settings, arbiters=ARBITERS):
    rng = random.Random(seed)
    results = []
    for lanes_per_tile in sizes:
        for family in families:
            count = random_masks if family == "random" else other_masks
            cycles = {arbiter: [] for arbiter in arbiters}
            for _ in range(count):
                mask = make_mask(family, rng, lanes_per_tile, settings.banks, settings.bank_map)
                for arbiter in arbiters:
                    cycles[arbiter].append(simulate(mask, lanes_per_tile, arbiter, settings))
            for arbiter in arbiters:
                values = cycles[arbiter]
                limit = RANDOM_LIMIT if family == "random" else FAMILY_LIMIT
                results.append({
                    "size": lanes_per_tile,
                    "family": family,
                    "arbiter": arbiter,
                    "masks": count,
                    "min": min(values),
                    "mean": statistics.mean(values),
                    "max": max(values),
                    "limit": limit,
                    "cycles": values,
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


def chosen_passes(results, arbiter="round-robin"):
    return all(entry["max"] <= entry["limit"] for entry in results
               if entry["arbiter"] == arbiter)


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Pass cycle study of the sequencer and store")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random-masks", type=int, default=150)
    parser.add_argument("--other-masks", type=int, default=20)
    parser.add_argument("--sizes", type=int, nargs="+", default=[2, 1], choices=[1, 2])
    parser.add_argument("--families", nargs="+", default=list(FAMILIES), choices=FAMILY_CHOICES)
    parser.add_argument("--row-queue-depth", type=int, default=Settings.row_queue_depth)
    parser.add_argument("--row-buffer-words", type=int, default=Settings.row_buffer_words)
    parser.add_argument("--table-reads", type=int, default=Settings.table_reads)
    parser.add_argument("--row-commands", type=int, default=Settings.row_commands)
    parser.add_argument("--pipeline-latency", type=int, default=Settings.pipeline_latency)
    parser.add_argument("--keep-empty-rows", action="store_true",
                        help="empty rows enter the lane queue and take a walker cycle")
    parser.add_argument("--prefetch", default=Settings.prefetch, choices=PREFETCH,
                        help="row commands queued before the command (on), or while the "
                             "previous pass over the same table finishes (back-to-back)")
    parser.add_argument("--prefetch-cycles", type=int,
                        help="cycles from the end of the table load to the first command "
                             "(default: until the prefetch rests)")
    parser.add_argument("--lead", type=int, metavar="CYCLES",
                        help="model the row-pointer load and apply the command this many "
                             "cycles after the edge that accepts its last beat (prefetch on)")
    parser.add_argument("--load-order", default=Settings.load_order, choices=list(LOAD_ORDERS),
                        help="row-pointer packets of the load: the table in one packet, in "
                             "four in beat order, twice, beat by beat from the last, or "
                             "followed by one beat again")
    parser.add_argument("--stream-on-write", action="store_true",
                        help="lanes take their words from the table writes as they are "
                             "accepted, and read back the words they miss after the load")
    parser.add_argument("--lanes-alternate", action="store_true",
                        help="at size 1, write the first word of every lane of a beat and "
                             "then the second, instead of each lane's two words together")
    parser.add_argument("--lane-store", action="store_true",
                        help="every lane keeps its table words in the tile, written in place "
                             "by every load, and sends its rows from there")
    parser.add_argument("--lane-store-words", type=int, metavar="WORDS",
                        help="table words a lane store holds (default: the whole lane)")
    parser.add_argument("--store-source", default=Settings.store_source, choices=STORE_SOURCES,
                        help="lane stores written from each accepted row-pointer beat, or from "
                             "the table writes over the row port")
    parser.add_argument("--store-latency", type=int, default=Settings.store_latency,
                        metavar="CYCLES",
                        help="lane stores: beat accepted to its words and flags readable")
    parser.add_argument("--issue-latency", type=int, default=Settings.issue_latency,
                        metavar="CYCLES",
                        help="lane stores: cycles from the issue's word choice to the row's "
                             "push into the walker's stage")
    parser.add_argument("--stage-depth", type=int, default=Settings.stage_depth, metavar="ROWS",
                        help="lane stores: rows in the issue's stages and its stage together")
    parser.add_argument("--issue-start", type=int, metavar="CYCLES",
                        help="lane stores: command applied to the issue's first word choice "
                             "(default: in step with the walkers' start)")
    parser.add_argument("--request-credits", type=int, default=Settings.request_credits)
    parser.add_argument("--store-window", type=int, default=Settings.store_window,
                        help="queued requests of a lane, from the head, that the banks may grant")
    parser.add_argument("--banks", type=int, default=Settings.banks)
    parser.add_argument("--bank-map", default=Settings.bank_map, choices=BANK_MAPS,
                        help="bank from the column modulo the banks, or from its digits "
                             "in that base folded by exclusive or")
    parser.add_argument("--arbiters", nargs="+", default=list(ARBITERS), choices=ARBITER_CHOICES)
    parser.add_argument("--breakdown", type=int, metavar="COUNT",
                        help="split the longest passes of the first family at the first size "
                             "and first arbiter into bound and stalls, and run nothing else")
    parser.add_argument("--table", help="write the result table to this file")
    parser.add_argument("--verdict", default="round-robin", choices=ARBITER_CHOICES,
                        help="arbiter whose passes decide the exit status")
    parser.add_argument("--passes", metavar="FILE",
                        help="write every pass length (size, family, arbiter, cycles) to this "
                             "CSV file")
    parser.add_argument("--write-mask", metavar="DIRECTORY",
                        help="write the first mask of the first family and size at the seed, "
                             "and run nothing")
    parser.add_argument("--mask", metavar="DIRECTORY",
                        help="run one pass on the mask in this directory at the first size")
    arguments = parser.parse_args()

    settings = Settings(arguments.row_queue_depth, arguments.row_buffer_words,
                        arguments.table_reads, arguments.row_commands,
                        arguments.pipeline_latency, not arguments.keep_empty_rows,
                        arguments.prefetch, arguments.prefetch_cycles,
                        arguments.request_credits, arguments.store_window,
                        arguments.banks, arguments.bank_map,
                        lead=arguments.lead, load_order=arguments.load_order,
                        stream_on_write=arguments.stream_on_write,
                        lanes_alternate=arguments.lanes_alternate,
                        lane_store=arguments.lane_store,
                        lane_store_words=arguments.lane_store_words,
                        store_source=arguments.store_source,
                        store_latency=arguments.store_latency,
                        issue_latency=arguments.issue_latency,
                        stage_depth=arguments.stage_depth,
                        issue_start=arguments.issue_start)
    if arguments.verdict not in arguments.arbiters:
        parser.error("--verdict %s names an arbiter that is not run" % arguments.verdict)
    if settings.lead is not None and settings.prefetch != "on":
        parser.error("--lead models the prefetch of one pass and needs --prefetch on")
    if settings.stream_on_write and settings.lead is None:
        parser.error("--stream-on-write needs --lead")
    if settings.lane_store and (settings.lead is None or settings.stream_on_write):
        parser.error("--lane-store needs --lead and excludes --stream-on-write")

    if arguments.write_mask:
        os.makedirs(arguments.write_mask, exist_ok=True)
        columns = make_columns(arguments.families[0], random.Random(arguments.seed),
                               arguments.sizes[0])
        write_mask(columns, arguments.write_mask)
        return 0

    if arguments.mask:
        mask = banks_of(read_mask(arguments.mask, arguments.sizes[0]), settings.banks,
                        settings.bank_map)
        for arbiter in arguments.arbiters:
            print("%s: %d cycles" % (arbiter, simulate(mask, arguments.sizes[0], arbiter, settings)))
        return 0
    if arguments.breakdown:
        if settings.prefetch == "back-to-back":
            parser.error("--breakdown takes a single pass")
        rng = random.Random(arguments.seed)
        family = arguments.families[0]
        count = arguments.random_masks if family == "random" else arguments.other_masks
        entries = []
        for index in range(count):
            mask = make_mask(family, rng, arguments.sizes[0], settings.banks, settings.bank_map)
            entries.append((index, breakdown(mask, arguments.sizes[0], arguments.arbiters[0],
                                             settings)))
        print(format_breakdown(entries, arguments.breakdown))
        return 0

    results = run_study(arguments.seed, arguments.random_masks, arguments.other_masks,
                        arguments.sizes, arguments.families, settings, arguments.arbiters)
    table = format_table(results)
    print(table)

    if arguments.table:
        with open(arguments.table, "w") as handle:
            handle.write(table + "\n")

    if arguments.passes:
        with open(arguments.passes, "w") as handle:
            handle.write("size,family,arbiter,cycles\n")
            for result in results:
                for cycles in result["cycles"]:
                    handle.write("%d,%s,%s,%d\n" % (result["size"], result["family"],
                                                     result["arbiter"], cycles))

    passed = chosen_passes(results, arguments.verdict)
    print("%s arbiter: %s" % (arguments.verdict, "PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
