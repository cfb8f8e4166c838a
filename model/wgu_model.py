# ==============================================================================
# wgu_model.py
# Transaction-level reference model of the unit
# ==============================================================================

try:
    from .wgu_arith import dot_accumulate
except ImportError:
    from wgu_arith import dot_accumulate

ROWS = 1024
COLUMNS = 2048
NONZEROS_PER_LANE = 1024
SAMPLES = 8

KIND_ROW_POINTERS = 0
KIND_COLUMN_INDICES = 1
KIND_ROW_OPERANDS = 2
KIND_ACTIVATIONS = 3

BEAT_LIMITS = {
    KIND_ROW_POINTERS: 32,
    KIND_COLUMN_INDICES: 32,
    KIND_ROW_OPERANDS: 256,
    KIND_ACTIVATIONS: 512,
}

OP_NONE = 0
OP_PASS = 1
OP_DRAIN = 2
OP_CLEAR = 3

REGISTER_ID = 0x0000
REGISTER_IRQ_ENABLE = 0x0004
REGISTER_COMMAND = 0x0008
REGISTER_STATUS = 0x000C
REGISTER_PASS_CYCLES = 0x0010

STATUS_BUSY = 1 << 0
STATUS_DONE = 1 << 1
STATUS_LOAD_ERROR = 1 << 2
STATUS_PASS_ERROR = 1 << 3
STATUS_COMMAND_ERROR = 1 << 4
STATUS_BUSY_BUFFER_LOAD = 1 << 5
OVERFLOW_SHIFT = 8
INVALID_SHIFT = 16
INEXACT_SHIFT = 24


class UndefinedContentError(ValueError):
    """A pass or drain read a memory word that was never written."""


# ------------------------------------------------------------------------------
# Beat packing
# ------------------------------------------------------------------------------

def pack_fields(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * index)
    return word


def unpack_fields(word, width, count):
    mask = (1 << width) - 1
    return [(word >> (width * index)) & mask for index in range(count)]


def load_header(kind, buffer=0, lane=0, offset=0):
    return (kind & 0xF) | ((buffer & 1) << 4) | ((lane & 0x7) << 8) | ((offset & 0x3FF) << 16)


def pack_samples(samples):
    """128-bit row or column from eight BF16 samples."""
    return pack_fields(samples, 16)


def unpack_samples(word):
    return unpack_fields(word, 16, SAMPLES)


def command_word(op, count=0, row_buffer=0, column_buffer=0, clear=False):
    return ((op & 3) | ((row_buffer & 1) << 4) | ((column_buffer & 1) << 5)
            | (int(clear) << 8) | ((count & 0x7FF) << 16))


# ------------------------------------------------------------------------------
# Unit model
# ------------------------------------------------------------------------------

class WguModel:
    """Sieg-WGU at transaction level.

    Memory words that were never written read as None, and a pass or drain
    that uses one raises UndefinedContentError. Pass fill=0 to start every
    memory at zero instead.
    """

    def __init__(self, lanes_per_tile=2, revision="A0", fill=None):
        if lanes_per_tile not in (1, 2):
            raise ValueError("lanes_per_tile must be 1 or 2")
        if revision not in ("A0", "A1"):
            raise ValueError("revision must be A0 or A1")

        self.lanes_per_tile = lanes_per_tile
        self.nlanes = 4 * lanes_per_tile
        self.revision = revision
        self.rounding = "away" if revision == "A0" else "even"

        # Memories
        self.row_pointers = [fill] * ROWS
        self.column_indices = [[fill] * NONZEROS_PER_LANE for _ in range(self.nlanes)]
        self.row_operands = [[fill] * ROWS for _ in range(2)]
        self.activations = [[fill] * COLUMNS for _ in range(2)]
        self.accumulators = [[fill] * NONZEROS_PER_LANE for _ in range(self.nlanes)]

        self.irq_enable = 0
        self.drain_output = []
        self.reset_core()

    # --------------------------------------------------------------------------
    # Resets
    # --------------------------------------------------------------------------

    def reset_core(self):
        """clk-domain reset: status cleared, memories kept.

        A command that was waiting or running is abandoned, together with the
        packets it held back.
        """
        self.running = None
        self.held_packets = []
        self.done = False
        self.load_error = False
        self.pass_error = False
        self.command_error = False
        self.busy_buffer_load = False
        self.overflow = [False] * self.nlanes
        self.invalid = [False] * self.nlanes
        self.inexact = [False] * self.nlanes

    def reset_register(self, open_write=None, applied=False):
        """reg_clk-domain reset.

        open_write is the (address, data) of a write that was not yet
        acknowledged when reg_rst_n was asserted. A clk-domain write in that
        state may or may not have been applied, so the caller says which
        (for COMMAND, STATUS.busy or STATUS.done shows it). The write is never
        applied a second time, because the register block takes no access
        after the reset until it has sampled reg_req low.
        """
        self.irq_enable = 0
        if open_write is not None and applied:
            address, data = open_write
            if address & 0xFFFC in (REGISTER_COMMAND, REGISTER_STATUS):
                self.write_register(address, data)

    # --------------------------------------------------------------------------
    # Load stream
    # --------------------------------------------------------------------------

    def load_packet(self, beats, active_pass=None):
        """Apply one load packet (header beat first, last beat at the end).

        A packet given while a pass command is busy (start_command) and
        which writes a memory of that pass is held and applied by
        finish_command. A packet given before start_command goes ahead of the
        pass. active_pass, the (row buffer, column buffer) of a pass that runs
        when the header is accepted, only drives the A1 status bit, and is
        taken from the busy pass when it is not given. Returns the number of
        payload beats written now.
        """
        if not beats:
            raise ValueError("a packet holds at least its header")

        header = beats[0]
        kind = header & 0xF
        buffer = (header >> 4) & 1
        lane = (header >> 8) & 0x7
        offset = (header >> 16) & 0x3FF
        payload = beats[1:]

        if active_pass is None and self.running is not None and self.running[0] == OP_PASS:
            active_pass = self.running[1:3]

        if self.revision == "A1" and active_pass is not None:
            if kind == KIND_ACTIVATIONS and buffer == active_pass[1]:
                self.busy_buffer_load = True

        # Header errors drop the whole payload
        header_error = (
            kind not in BEAT_LIMITS
            or (kind == KIND_COLUMN_INDICES and lane >= self.nlanes)
            or (kind in (KIND_ROW_POINTERS, KIND_COLUMN_INDICES) and buffer == 1)
        )
        if header_error:
            self.load_error = True
            return 0

        # A packet whose header comes while a pass is waiting or running, and
        # which writes a memory of that pass, is applied when the pass ends.
        # Beats that are dropped never wait.
        if self.running is not None and self.running[0] == OP_PASS and payload:
            if offset < BEAT_LIMITS[kind] and self._pass_reads(kind, buffer, *self.running[1:3]):
                self.held_packets.append(list(beats))
                return 0

        # Payload beats up to the target limit
        written = 0
        for position, data in enumerate(payload):
            beat = offset + position
            if beat >= BEAT_LIMITS[kind]:
                self.load_error = True
                break
            self._write_beat(kind, buffer, lane, beat, data)
            written += 1
        return written

    def _pass_reads(self, kind, buffer, row_buffer, column_buffer):
        if kind in (KIND_ROW_POINTERS, KIND_COLUMN_INDICES):
            return True
        if kind == KIND_ROW_OPERANDS:
            return buffer == row_buffer
        if kind == KIND_ACTIVATIONS:
            return buffer == column_buffer
        return False

    def _write_beat(self, kind, buffer, lane, beat, data):
        if kind == KIND_ROW_POINTERS:
            for index, entry in enumerate(unpack_fields(data, 16, 32)):
                self.row_pointers[32 * beat + index] = entry
        elif kind == KIND_COLUMN_INDICES:
            for index, entry in enumerate(unpack_fields(data, 16, 32)):
                self.column_indices[lane][32 * beat + index] = entry
        elif kind == KIND_ROW_OPERANDS:
            for index, row in enumerate(unpack_fields(data, 128, 4)):
                self.row_operands[buffer][4 * beat + index] = row
        else:
            for index, column in enumerate(unpack_fields(data, 128, 4)):
                self.activations[buffer][4 * beat + index] = column

    # --------------------------------------------------------------------------
    # Pass
    # --------------------------------------------------------------------------

    def run_pass(self, rows, row_buffer, column_buffer):
        """Run a pass over rows 0 to rows-1. Returns the nonzeros per lane."""
        if not 0 <= rows <= ROWS:
            raise ValueError("row count out of range")

        nonzeros = []
        for lane in range(self.nlanes):
            previous_end = 0
            count = 0

            # Rows of this lane in slot order
            for row in range(lane, rows, self.nlanes):
                end = self._defined(self.row_pointers[row], "row pointer", row)
                if end < previous_end or end > NONZEROS_PER_LANE:
                    self.pass_error = True
                    end = min(max(end, previous_end), NONZEROS_PER_LANE)

                for position in range(previous_end, end):
                    entry = self._defined(self.column_indices[lane][position],
                                          "column index", (lane, position))
                    column = entry & (COLUMNS - 1)
                    self._accumulate(lane, position, row, row_buffer, column, column_buffer)
                    count += 1

                previous_end = end
            nonzeros.append(count)

        self.done = True
        return nonzeros

    def _accumulate(self, lane, position, row, row_buffer, column, column_buffer):
        row_word = self._defined(self.row_operands[row_buffer][row], "row operand", row)
        column_word = self._defined(self.activations[column_buffer][column], "activation", column)
        accumulator = self._defined(self.accumulators[lane][position], "accumulator",
                                    (lane, position))

        result, flags = dot_accumulate(accumulator, unpack_samples(row_word),
                                       unpack_samples(column_word), self.rounding)
        self.accumulators[lane][position] = result
        self.overflow[lane] |= flags["overflow"]
        self.invalid[lane] |= flags["invalid"]
        self.inexact[lane] |= flags["inexact"]

    @staticmethod
    def _defined(value, what, where):
        if value is None:
            raise UndefinedContentError("%s %s read before it was written" % (what, where))
        return value

    # --------------------------------------------------------------------------
    # Drain and clear
    # --------------------------------------------------------------------------

    def max_drain_beats(self):
        return NONZEROS_PER_LANE * self.lanes_per_tile // 2

    def drain_words(self, beats, clear=False):
        """Drain beats as lists of eight 32-bit words, word 0 first."""
        if not 1 <= beats <= self.max_drain_beats():
            raise ValueError("drain beat count out of range")

        per_lane = 2 // self.lanes_per_tile
        words = []
        for beat in range(beats):
            words_of_beat = []
            for lane in range(self.nlanes):
                for part in range(per_lane):
                    position = per_lane * beat + part
                    value = self._defined(self.accumulators[lane][position], "accumulator",
                                          (lane, position))
                    words_of_beat.append(value)
                    if clear:
                        self.accumulators[lane][position] = 0
            words.append(words_of_beat)

        self.done = True
        return words

    def drain(self, beats, clear=False):
        """Drain beats as 256-bit integers."""
        return [pack_fields(words, 32) for words in self.drain_words(beats, clear)]

    def clear(self):
        for lane in range(self.nlanes):
            self.accumulators[lane] = [0] * NONZEROS_PER_LANE
        self.done = True

    # --------------------------------------------------------------------------
    # Registers
    # --------------------------------------------------------------------------

    @property
    def status(self):
        value = 0
        value |= STATUS_BUSY if self.running is not None else 0
        value |= STATUS_DONE if self.done else 0
        value |= STATUS_LOAD_ERROR if self.load_error else 0
        value |= STATUS_PASS_ERROR if self.pass_error else 0
        value |= STATUS_COMMAND_ERROR if self.command_error else 0
        value |= STATUS_BUSY_BUFFER_LOAD if self.busy_buffer_load else 0
        for lane in range(self.nlanes):
            value |= int(self.overflow[lane]) << (OVERFLOW_SHIFT + lane)
            value |= int(self.invalid[lane]) << (INVALID_SHIFT + lane)
            value |= int(self.inexact[lane]) << (INEXACT_SHIFT + lane)
        return value

    @property
    def irq(self):
        return bool(self.irq_enable & 1) and self.done

    def clear_status(self, mask):
        def cleared(bit):
            return bool(mask & bit)

        self.done = self.done and not cleared(STATUS_DONE)
        self.load_error = self.load_error and not cleared(STATUS_LOAD_ERROR)
        self.pass_error = self.pass_error and not cleared(STATUS_PASS_ERROR)
        self.command_error = self.command_error and not cleared(STATUS_COMMAND_ERROR)
        self.busy_buffer_load = self.busy_buffer_load and not cleared(STATUS_BUSY_BUFFER_LOAD)
        for lane in range(self.nlanes):
            self.overflow[lane] = self.overflow[lane] and not cleared(1 << (OVERFLOW_SHIFT + lane))
            self.invalid[lane] = self.invalid[lane] and not cleared(1 << (INVALID_SHIFT + lane))
            self.inexact[lane] = self.inexact[lane] and not cleared(1 << (INEXACT_SHIFT + lane))

    def command(self, word):
        """Apply a COMMAND write and run the command to its end.

        Drain beats go to drain_output as (data, last).
        """
        if self.start_command(word):
            self.finish_command()

    def start_command(self, word):
        """Apply a COMMAND write and leave the command busy.

        Only one command is ever waiting or running. A command written while
        one is busy, or with a field out of range, is ignored and sets the
        command error. Returns True when the command was taken.
        """
        op = word & 3
        row_buffer = (word >> 4) & 1
        column_buffer = (word >> 5) & 1
        clear = bool((word >> 8) & 1)
        count = (word >> 16) & 0x7FF

        valid = ((op == OP_PASS and count <= ROWS)
                 or (op == OP_DRAIN and 1 <= count <= self.max_drain_beats())
                 or op == OP_CLEAR)
        if self.running is not None or not valid:
            self.command_error = True
            return False

        self.running = (op, row_buffer, column_buffer, clear, count)
        return True

    def finish_command(self):
        """Run the busy command to its end and release the packets it held."""
        if self.running is None:
            raise RuntimeError("no command is busy")

        op, row_buffer, column_buffer, clear, count = self.running
        if op == OP_PASS:
            self.run_pass(count, row_buffer, column_buffer)
        elif op == OP_DRAIN:
            beats = self.drain(count, clear)
            for index, data in enumerate(beats):
                self.drain_output.append((data, index == len(beats) - 1))
        else:
            self.clear()
        self.running = None

        held, self.held_packets = self.held_packets, []
        for beats in held:
            self.load_packet(beats)

    def read_register(self, address):
        """Register read. PASS_CYCLES is not modelled and reads None."""
        address &= 0xFFFC
        if address == REGISTER_ID:
            return 0x57470000 + self.lanes_per_tile
        if address == REGISTER_IRQ_ENABLE:
            return self.irq_enable
        if address == REGISTER_STATUS:
            return self.status
        if address == REGISTER_PASS_CYCLES:
            return None
        return 0

    def write_register(self, address, data):
        address &= 0xFFFC
        data &= 0xFFFFFFFF
        if address == REGISTER_IRQ_ENABLE:
            self.irq_enable = data & 1
        elif address == REGISTER_COMMAND:
            self.command(data)
        elif address == REGISTER_STATUS:
            self.clear_status(data)
