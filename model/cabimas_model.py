"""Bit-accurate reference model of Cabimas-SRV at the level of sets and register accesses."""

AXES = 6
HEADS = 12
TRAJECTORY_WORDS = 18
ACTUATORS = 12
BIQUADS = 8
PAGE_WORDS = 128

# Page layout
WORD_TRANSFORM = 0
WORD_GRID = 12
WORD_BIQUAD = 76
WORD_DECOUPLE = 116

# Register addresses
ADDR_ID = 0x0000
ADDR_CTRL = 0x0004
ADDR_COMMAND = 0x0008
ADDR_STATUS = 0x000C
ADDR_FLAGS = 0x0010
ADDR_SCHED = 0x0014
ADDR_X_ORIGIN = 0x0018
ADDR_Y_ORIGIN = 0x001C
ADDR_GRID_X = 0x0020
ADDR_GRID_Y = 0x0024
ADDR_SET_COUNT = 0x0028
ADDR_SHADOW = 0x1000
ADDR_SHADOW_END = 0x1BFC

# FLAGS bits
OVERRUN = 1 << 0
MET_FRAMING = 1 << 1
TRJ_FRAMING = 1 << 2
SAT_ERROR = 1 << 3
SAT_ACC = 1 << 4
SAT_RESULT = 1 << 5
SAT_STATE = 1 << 6
SAT_COMMAND = 1 << 7
SATURATION_FLAGS = SAT_ERROR | SAT_ACC | SAT_RESULT | SAT_STATE | SAT_COMMAND

# CTRL bits
CTRL_ENABLE = 1 << 0
CTRL_HALT_ON_FAULT = 1 << 1

# Events that drop a sample set, and the flag that each one sets
FAULT_FLAGS = {"overrun": OVERRUN, "met": MET_FRAMING, "trj": TRJ_FRAMING}

# COMMAND bits
COMMAND_SWAP = 1 << 0
COMMAND_CLEAR = 1 << 1

# Front-end states as STATUS shows them
DISCARD = 0
IDLE = 1
OPEN = 2
BUSY = 3

GRID_ONE = 16384
GRID_LIMIT = 7 * GRID_ONE

# Streams, as indices of the lost-sample counts
MET = 0
TRJ = 1
STREAMS = {"met": MET, "trj": TRJ}
LOST_LIMIT = 255


class UnknownWordError(Exception):
    """A set or a shadow read used a bank word that was never written."""


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    """Clamp to an n-bit two's complement range, and say whether it clamped."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


def saturate_symmetric(value, bits):
    """Clamp to the n-bit range without its most negative code, and say whether it clamped."""
    high = (1 << (bits - 1)) - 1
    if value > high:
        return high, True
    if value < -high:
        return -high, True
    return value, False


def coefficient_fields(word):
    return to_signed(word, 18), (word >> 18) & 0x1F


def coefficient_word(mantissa, shift, unused=0):
    assert -(1 << 17) <= mantissa < (1 << 17) and 0 <= shift <= 31
    return ((unused & 0x1FF) << 23) | (shift << 18) | (mantissa & 0x3FFFF)


def multiply(data, mantissa, shift):
    return (data * mantissa * 256) >> shift


def multiply_word(data, word):
    mantissa, shift = coefficient_fields(word)
    return multiply(data, mantissa, shift)


def result(accumulator):
    """R(a) and F(a), and whether R clamped."""
    value, clamped = saturate((accumulator + (1 << 15)) >> 16, 24)
    fraction = 0 if clamped else accumulator - (value << 16)
    return value, fraction, clamped


def to_state(accumulator):
    return saturate((accumulator + (1 << 7)) >> 8, 32)


def grid_weights(gx, gy):
    ix = min(gx // GRID_ONE, 6)
    iy = min(gy // GRID_ONE, 6)
    fx = gx - GRID_ONE * ix
    fy = gy - GRID_ONE * iy
    w00 = (GRID_ONE - fx) * (GRID_ONE - fy) // GRID_ONE
    w10 = fx * (GRID_ONE - fy) // GRID_ONE
    w01 = (GRID_ONE - fx) * fy // GRID_ONE
    w11 = fx * fy // GRID_ONE
    return [(w00, iy, ix), (w10, iy, ix + 1), (w01, iy + 1, ix), (w11, iy + 1, ix + 1)]


def grid_coordinate(position, origin, shift):
    return min(max((to_signed(position, 32) - to_signed(origin, 32)) >> shift, 0), GRID_LIMIT)


class Saturations:
    """Collects the saturation flags of one set."""

    def __init__(self):
        self.flags = 0

    def sat(self, value, bits, flag):
        value, clamped = saturate(value, bits)
        if clamped:
            self.flags |= flag
        return value

    def sat_symmetric(self, value, bits, flag):
        value, clamped = saturate_symmetric(value, bits)
        if clamped:
            self.flags |= flag
        return value

    def acc(self, value):
        return self.sat(value, 40, SAT_ACC)

    def result(self, accumulator):
        value, fraction, clamped = result(accumulator)
        if clamped:
            self.flags |= SAT_RESULT
        return value, fraction

    def state(self, accumulator):
        value, clamped = to_state(accumulator)
        if clamped:
            self.flags |= SAT_STATE
        return value


class CabimasModel:
    def __init__(self, lanes=6):
        self.lanes = lanes
        self.banks = [[None] * (2 * PAGE_WORDS) for _ in range(AXES)]
        self.state_s1 = [[None] * BIQUADS for _ in range(AXES)]
        self.state_s2 = [[None] * BIQUADS for _ in range(AXES)]
        self.last_flags = 0
        self.reset_servo()

    # Resets

    def reset_servo(self):
        self.enable = 0
        self.halt_on_fault = 0
        self.active_page = 0
        self.swap_pending = False
        self.clear_pending = True
        self.flags = 0
        self.x_head = 0
        self.y_head = 1
        self.shift = 0
        self.x_origin = 0
        self.y_origin = 0
        self.gx = 0
        self.gy = 0
        self.set_count = 0
        self.front_end = DISCARD
        self.open_gains = None
        self.in_flight = False
        self.discard_after_set = False
        self.position_settings = None
        self.lost = [0, 0]
        self.lost_in_set = 0
        self.held = [[], []]

    def reset_reg(self):
        """Nothing that the servo side holds changes."""

    # Pending work that runs as soon as the lanes are free

    def settle(self):
        if self.swap_pending:
            self.settle_swap()
        if self.clear_pending:
            for axis in range(AXES):
                self.state_s1[axis] = [0] * BIQUADS
                self.state_s2[axis] = [0] * BIQUADS
            self.clear_pending = False

    def settle_swap(self):
        self.active_page ^= 1
        self.swap_pending = False

    # Register port

    def shadow_location(self, address):
        offset = address - ADDR_SHADOW
        bank = offset >> 9
        word = (offset >> 2) & (PAGE_WORDS - 1)
        return bank, word

    def write(self, address, data):
        address &= 0xFFFC
        data &= 0xFFFFFFFF
        if address == ADDR_CTRL:
            self.enable = data & CTRL_ENABLE
            self.halt_on_fault = int(bool(data & CTRL_HALT_ON_FAULT))
            self.note_disable()
            self.leave_idle()
        elif address == ADDR_COMMAND:
            if data & COMMAND_SWAP:
                self.swap_pending = True
            if data & COMMAND_CLEAR:
                self.clear_pending = True
        elif address == ADDR_FLAGS:
            self.flags &= ~data & 0xFF
        elif address == ADDR_SCHED:
            self.x_head = data & 0xF
            self.y_head = (data >> 4) & 0xF
            self.shift = (data >> 8) & 0x1F
        elif address == ADDR_X_ORIGIN:
            self.x_origin = data
        elif address == ADDR_Y_ORIGIN:
            self.y_origin = data
        elif ADDR_SHADOW <= address <= ADDR_SHADOW_END:
            # A shadow access waits for a pending swap, so it always meets the new shadow page.
            if self.swap_pending:
                self.settle_swap()
            bank, word = self.shadow_location(address)
            self.banks[bank][PAGE_WORDS * (self.active_page ^ 1) + word] = data

    def leave_idle(self):
        if not self.enable and self.front_end == IDLE:
            self.front_end = DISCARD

    def note_disable(self):
        if self.in_flight and not self.enable:
            self.discard_after_set = True

    def status(self, busy=0, front_end=None):
        if front_end is None:
            front_end = self.front_end
        return (self.enable
                | self.active_page << 1
                | int(self.swap_pending) << 2
                | int(self.clear_pending) << 3
                | busy << 4
                | front_end << 5)

    def read(self, address):
        address &= 0xFFFC
        if address == ADDR_ID:
            value = 0xCAB10000 + self.lanes
        elif address == ADDR_CTRL:
            value = self.enable | self.halt_on_fault << 1
        elif address == ADDR_STATUS:
            value = self.status()
        elif address == ADDR_FLAGS:
            value = self.flags
        elif address == ADDR_SCHED:
            value = self.x_head | self.y_head << 4 | self.shift << 8
        elif address == ADDR_X_ORIGIN:
            value = self.x_origin
        elif address == ADDR_Y_ORIGIN:
            value = self.y_origin
        elif address == ADDR_GRID_X:
            value = self.gx
        elif address == ADDR_GRID_Y:
            value = self.gy
        elif address == ADDR_SET_COUNT:
            value = self.set_count
        elif ADDR_SHADOW <= address <= ADDR_SHADOW_END:
            if self.swap_pending:
                self.settle_swap()
            bank, word = self.shadow_location(address)
            value = self.banks[bank][PAGE_WORDS * (self.active_page ^ 1) + word]
            if value is None:
                raise UnknownWordError(f"shadow read of bank {bank} word {word} before any write")
        else:
            value = 0
        return value

    def pins(self, busy=0):
        """status_saturation, status_framing, status_overrun, status_busy, status_enabled as bits 4 to 0."""
        return (int(bool(self.flags & SATURATION_FLAGS)) << 4
                | int(bool(self.flags & (MET_FRAMING | TRJ_FRAMING))) << 3
                | int(bool(self.flags & OVERRUN)) << 2
                | busy << 1
                | self.enable)

    # Sets

    def coefficient(self, axis, word):
        value = self.banks[axis][PAGE_WORDS * self.active_page + word]
        if value is None:
            raise UnknownWordError(f"page {self.active_page} bank {axis} word {word} used before any write")
        return value

    def open_set(self, ahead=((), ())):
        """The strobe that opens a set: a pending swap takes effect, then the gains are interpolated. The position
        settings of the set are those of the cycle after the strobe. ahead holds the last flags, one list for each
        stream, of lost samples' words that the sources offer after the strobe and before the set's own. They must
        bring each count to zero exactly at their last word, or the set would drop or take the wrong words."""
        assert self.enable, "a strobe with ENABLE at 0 opens no set"
        assert not self.clear_pending, "a strobe during a clear is an overrun"
        self.finish_set()
        for stream, lasts in zip((MET, TRJ), ahead):
            assert sum(lasts) == self.lost[stream] and (not lasts or lasts[-1]), \
                f"words ahead of the set with {sum(lasts)} last flags for a lost-sample count of {self.lost[stream]}"
            self.lost[stream] = 0
        assert self.lost == [0, 0], (f"a set opens with lost-sample counts {self.lost} that no word offered so far "
                                     "takes off, so it would drop its own words")
        if self.swap_pending:
            self.settle_swap()
        self.front_end = OPEN
        self.in_flight = True
        self.discard_after_set = False
        self.position_settings = (self.x_head, self.y_head, self.shift, self.x_origin, self.y_origin)
        saturations = Saturations()
        gains = []
        for axis in range(AXES):
            accumulator = 0
            for weight, row, column in grid_weights(self.gx, self.gy):
                word = self.coefficient(axis, WORD_GRID + 8 * row + column)
                accumulator = saturations.acc(accumulator + multiply_word(weight, word))
            value, _ = saturations.result(accumulator)
            gains.append(saturations.sat(value, 18, SAT_RESULT))
        self.open_gains = (gains, saturations)
        return gains

    def finish_set(self):
        """The lanes are free and the queue is empty. ENABLE at 0 in any cycle of the set, or an overrun during
        it, sends the front end to Discard even if ENABLE is 1 again by now. The samples lost during the set are
        counted here."""
        if not self.in_flight:
            return
        self.in_flight = False
        if self.discard_after_set or not self.enable:
            self.front_end = DISCARD
        self.count_lost_in_set()

    @staticmethod
    def framing(met_lasts, trj_lasts):
        """Which stream shows a framing error first within its own words: None, 'met' or 'trj'."""
        def first_error(lasts, count):
            for index, last in enumerate(lasts):
                if index < count - 1 and last:
                    return index
                if index == count - 1 and not last:
                    return index
                if index == count - 1:
                    return None
            return None
        met = first_error(met_lasts, HEADS)
        trj = first_error(trj_lasts, TRAJECTORY_WORDS)
        assert met is None or trj is None, "a set malformed on both streams has no single outcome"
        if met is not None:
            return "met"
        if trj is not None:
            return "trj"
        assert len(met_lasts) == HEADS and len(trj_lasts) == TRAJECTORY_WORDS, "a good set has exactly its words"
        return None

    def fault(self, event, halt=None):
        """An overrun or a framing error. halt is HALT_ON_FAULT as it stood before the cycle of the event."""
        if halt is None:
            halt = self.halt_on_fault
        self.flags |= FAULT_FLAGS[event]
        self.front_end = DISCARD
        if event == "overrun":
            self.lose_sample()
            if self.in_flight:
                self.discard_after_set = True
        else:
            # The dropped set's own words that are still to come pass before the held ones, and with a count above
            # zero their last flags would take it off, at a moment that the model cannot place.
            assert not self.lost_in_set, "a sample lost during a set that is then dropped for framing"
            self.open_gains = None
            self.in_flight = False
            self.count_lost_in_set()
        if halt:
            self.enable = 0

    def meet(self, event, address, data):
        """A register write executed in the same servo cycle as an event: the event is applied last, with the
        HALT_ON_FAULT of the cycle before, so it wins over ENABLE and over a FLAGS clear."""
        halt = self.halt_on_fault
        self.write(address, data)
        self.fault(event, halt)

    def drop_set(self, stream):
        self.fault(stream)

    def overrun(self):
        self.fault("overrun")

    # Lost samples

    def lose_sample(self):
        """A strobe that opens no set. During a set its words come after the set's own and are counted when the
        set ends."""
        if self.in_flight:
            self.lost_in_set = min(self.lost_in_set + 1, LOST_LIMIT)
        else:
            self.lost = [min(count + 1, LOST_LIMIT) for count in self.lost]

    def ignore_strobe(self):
        assert not self.enable, "a strobe with ENABLE at 1 opens a set or is an overrun"
        self.lose_sample()

    def offer_lost(self, met_lasts, trj_lasts):
        """The words of a lost sample. They wait at the sources while a set is in flight."""
        if self.in_flight:
            self.held[MET] += met_lasts
            self.held[TRJ] += trj_lasts
        else:
            self.drop_words("met", met_lasts)
            self.drop_words("trj", trj_lasts)

    def count_lost_in_set(self):
        self.lost = [min(count + self.lost_in_set, LOST_LIMIT) for count in self.lost]
        self.lost_in_set = 0
        held, self.held = self.held, [[], []]
        self.drop_words("met", held[MET])
        self.drop_words("trj", held[TRJ])

    def drop_words(self, stream, lasts):
        """Dropped words of one stream: each last flag takes one off a count that is not zero."""
        index = STREAMS[stream]
        for last in lasts:
            if last and self.lost[index]:
                self.lost[index] -= 1

    def run_set(self, heads, trajectory):
        """A good set: returns the twelve commands and updates states, flags, position and count."""
        assert self.open_gains is not None, "run_set needs open_set first"
        gains, saturations = self.open_gains
        self.open_gains = None
        heads = [to_signed(value, 32) for value in heads]
        trajectory = [to_signed(value, 32) for value in trajectory]

        errors = [saturations.sat(trajectory[h] - heads[h], 24, SAT_ERROR) for h in range(HEADS)]

        products = []
        new_s1 = []
        new_s2 = []
        for axis in range(AXES):
            accumulator = 0
            for h in range(HEADS):
                accumulator = saturations.acc(accumulator + multiply_word(errors[h], self.coefficient(axis, WORD_TRANSFORM + h)))
            v, _ = saturations.result(accumulator)

            accumulator = saturations.acc(multiply(v, gains[axis], 6))
            x0, _ = saturations.result(accumulator)

            history = [x0]
            fractions = []
            for k in range(BIQUADS):
                b0 = self.coefficient(axis, WORD_BIQUAD + 5 * k)
                accumulator = saturations.acc((self.state_s1[axis][k] << 8) + multiply_word(history[k], b0))
                y, phi = saturations.result(accumulator)
                history.append(y)
                fractions.append(phi)

            feedforward = saturations.sat(trajectory[HEADS + axis], 24, SAT_RESULT)
            u = saturations.sat(history[BIQUADS] + feedforward, 24, SAT_RESULT)

            products.append([saturations.acc(multiply_word(u, self.coefficient(axis, WORD_DECOUPLE + j)))
                             for j in range(ACTUATORS)])

            s1_row = []
            s2_row = []
            for k in range(BIQUADS):
                base = WORD_BIQUAD + 5 * k
                b1, b2, na1, na2 = (self.coefficient(axis, base + n) for n in range(1, 5))
                a1 = saturations.acc((self.state_s2[axis][k] << 8) + fractions[k])
                a1 = saturations.acc(a1 + multiply_word(history[k], b1))
                a1 = saturations.acc(a1 + multiply_word(history[k + 1], na1))
                s1_row.append(saturations.state(a1))
                a2 = saturations.acc(multiply_word(history[k], b2))
                a2 = saturations.acc(a2 + multiply_word(history[k + 1], na2))
                s2_row.append(saturations.state(a2))
            new_s1.append(s1_row)
            new_s2.append(s2_row)

        commands = []
        for j in range(ACTUATORS):
            total = sum(products[axis][j] for axis in range(AXES))
            commands.append(saturations.sat_symmetric((total + (1 << 15)) >> 16, 20, SAT_COMMAND))

        self.state_s1 = new_s1
        self.state_s2 = new_s2
        self.flags |= saturations.flags
        x_head, y_head, shift, x_origin, y_origin = self.position_settings
        x_head = min(x_head, HEADS - 1)
        y_head = min(y_head, HEADS - 1)
        self.gx = grid_coordinate(heads[x_head], x_origin, shift)
        self.gy = grid_coordinate(heads[y_head], y_origin, shift)
        self.set_count = (self.set_count + 1) & 0xFFFFFFFF
        self.front_end = IDLE if self.enable and not self.discard_after_set else DISCARD
        self.last_flags = saturations.flags
        return commands
