"""Bit-exact reference model of the Ahvaz-SDM data path."""

TILES = 12
SLOTS = 4
SIGNALS = TILES * SLOTS
PERIOD = 512
FIFO_BEATS = 16
WORD_MASK = 0xFFFFFFFF
POWER_MAX = 0xFFFFFFFF

# (c, s) by cp[31:29]
ROTATION = [(2, 1), (1, 2), (-1, 2), (-2, 1), (-2, -1), (-1, -2), (1, -2), (2, -1)]

# top registers
ID = 0x0000
STATUS = 0x0008
EARLY_COUNT = 0x0010
DROP_COUNT = 0x0014
LOST_COUNT = 0x0018
COLL_COUNT = 0x001C
PROMPT_FLOOR = 0x0020
SAMPLE_INDEX = 0x0024
SAT_COUNT = 0x0028
SIG_CFG = 0x0100
TILE_BASE = 0x1000

# slot registers, offsets within 0x20*s
CARRIER_RATE = 0x00
CODE_RATE = 0x04
LFSR_A = 0x08
LFSR_B = 0x0C
A_END = 0x10
CODE_LEN = 0x14
CONTROL = 0x18
TAP_MAP = 0x80

STATUS_EARLY = 1 << 0
STATUS_COLLISION = 1 << 1
STATUS_DROPPED = 1 << 2
STATUS_LOST = 1 << 3
STATUS_SATURATED = 1 << 4

REVISION = 0x02
SAT_BIT = 43


def groups(taps):
    return taps // 4


def spacings(taps):
    return (taps - 2) // 2


def banks(taps):
    return 4 if taps > 16 else 3


def bank_address(g, tap, taps):
    """SRAM bank and word of signal g, tap; the same for coherent and power sums."""
    count = banks(taps)
    return g % count, (g // count) * taps + tap


def period_start(g):
    return (10 * g) % PERIOD


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def decode_sample(nibble):
    """4-bit sign-magnitude sample to (I, Q), each of -3, -1, +1, +3."""
    i = (3 if nibble & 4 else 1) * (-1 if nibble & 8 else 1)
    q = (3 if nibble & 1 else 1) * (-1 if nibble & 2 else 1)
    return i, q


def encode_sample(i, q):
    def part(value):
        return (2 if value < 0 else 0) | (1 if abs(value) == 3 else 0)
    return (part(i) << 2) | part(q)


def rotate(i, q, phase):
    c, s = ROTATION[(phase >> 29) & 7]
    return i * c + q * s, q * c - i * s


def lfsr_step(state, taps):
    feedback = bin(state & taps).count("1") & 1
    return ((state << 1) & 0x3FFF) | feedback


def quotients(power_p, power_e, power_l):
    """(dl, sm) as signed integers for a prompt power above zero."""
    difference = (power_e - power_l) * 32768
    dl = abs(difference) // power_p
    if difference < 0:
        dl = -dl
    dl = max(-32767, min(32767, dl))
    sm = min(32767, (power_e + power_l) * 16384 // power_p)
    return dl, sm


def saturate16(value):
    if value > 32767:
        return 32767, True
    if value < -32768:
        return -32768, True
    return value, False


class Slot:
    """Configuration, context and tap sums of one signal slot."""

    def __init__(self, taps):
        self.taps = taps
        self.carrier_rate = 0
        self.code_rate = 0
        self.lfsr_a = 0
        self.lfsr_b = 0
        self.a_end = 0
        self.code_len = 0
        self.enable = False
        self.band = 0
        self.assign = 0
        self.restarts_pending = 0
        self.disturb_pending = False
        self.last_disturb = None
        self.disabled_in_period = True
        self.sum_i = [0] * taps
        self.sum_q = [0] * taps
        self.load_context()

    def load_context(self):
        self.cp = 0
        self.kp = 0
        self.a = self.lfsr_a & 0x3FFF
        self.b = self.lfsr_b & 0x3FFF
        self.n = 0
        self.delay = 0

    def chip(self):
        return ((self.a >> 13) ^ (self.b >> 13)) & 1

    def step_code(self):
        a_init = self.lfsr_a & 0x3FFF
        a_taps = (self.lfsr_a >> 16) & 0x3FFF
        b_init = self.lfsr_b & 0x3FFF
        b_taps = (self.lfsr_b >> 16) & 0x3FFF
        end_state = self.a_end & 0x3FFF
        end_enable = (self.a_end >> 16) & 1
        if self.n == (self.code_len & 0x3FFF):
            self.n = 0
            self.a = a_init
            self.b = b_init
            return
        self.n = (self.n + 1) & 0x3FFF
        if end_enable and self.a == end_state:
            self.a = a_init
        else:
            self.a = lfsr_step(self.a, a_taps)
        self.b = lfsr_step(self.b, b_taps)

    def process(self, lower, upper, tap_map, fresh):
        """One accepted sample through wipe-off, delay line, taps and NCOs."""
        i, q = decode_sample(upper if self.band else lower)
        i_rot, q_rot = rotate(i, q, self.cp)
        self.delay = ((self.delay << 1) | self.chip()) & WORD_MASK
        for tap in range(self.taps):
            bit = (self.delay >> tap_map[tap]) & 1
            product_i = -i_rot if bit else i_rot
            product_q = -q_rot if bit else q_rot
            if fresh:
                self.sum_i[tap] = product_i
                self.sum_q[tap] = product_q
            else:
                self.sum_i[tap] += product_i
                self.sum_q[tap] += product_q
        self.advance()

    def advance(self):
        self.cp = (self.cp + self.carrier_rate) & WORD_MASK
        total = self.kp + self.code_rate
        self.kp = total & WORD_MASK
        if total >> 32:
            self.step_code()

    def control_value(self):
        assign = (self.assign + self.restarts_pending) & 0xF
        return (1 if self.enable else 0) | (self.band << 1) | (assign << 8)


class Signal:
    """Top-level state of one signal: configuration, counts and SRAM-resident sums."""

    def __init__(self):
        self.config = 0
        self.coh_count = 0
        self.nc_count = 0
        self.clip = False

    def clear(self):
        self.coh_count = 0
        self.nc_count = 0
        self.clip = False

    @property
    def coh_len(self):
        return self.config & 0xFF

    @property
    def nc_len(self):
        return (self.config >> 8) & 0xFF

    @property
    def shift(self):
        return (self.config >> 16) & 0x1F


class SdmModel:
    """Whole data path, driven by accepted samples and configuration writes."""

    def __init__(self, taps=16):
        if taps not in (12, 16, 20):
            raise ValueError("TAPS must be 12, 16 or 20")
        self.taps = taps
        self.spacings = spacings(taps)
        self.banks = banks(taps)
        self.records = []
        self.drains = []
        self.coherent_sram = [[0] * 256 for _ in range(self.banks)]
        self.power_sram = [[0] * 256 for _ in range(self.banks)]
        self.reset()

    # reset of the clk_corr domain
    def reset(self):
        self.slots = [[Slot(self.taps) for _ in range(SLOTS)] for _ in range(TILES)]
        self.tap_maps = [[0] * self.taps for _ in range(TILES)]
        self.signals = [Signal() for _ in range(SIGNALS)]
        self.prompt_floor = 0
        self.status = 0
        self.early_count = 0
        self.sat_count = 0
        self.accepted = 0
        self.last_index = 0

    # register access
    def _slot_register(self, address):
        if address < TILE_BASE or address >= TILE_BASE + 0x100 * TILES:
            return None
        tile = (address - TILE_BASE) >> 8
        offset = address & 0xFF
        if offset >= TAP_MAP:
            entry = (offset - TAP_MAP) >> 2
            if entry < self.taps:
                return tile, None, entry
            return None
        slot = offset >> 5
        register = offset & 0x1F
        if register > CONTROL:
            return None
        return tile, slot, register

    def read(self, address):
        address &= 0xFFFC
        if address == ID:
            return (0xAD5D << 16) | (self.taps << 8) | REVISION
        if address == STATUS:
            return self.status
        if address == EARLY_COUNT:
            return self.early_count
        if address in (DROP_COUNT, LOST_COUNT, COLL_COUNT):
            return 0
        if address == SAT_COUNT:
            return self.sat_count
        if address == PROMPT_FLOOR:
            return self.prompt_floor
        if address == SAMPLE_INDEX:
            return self.last_index
        if SIG_CFG <= address < SIG_CFG + 4 * SIGNALS:
            return self.signals[(address - SIG_CFG) >> 2].config
        place = self._slot_register(address)
        if place is None:
            return 0
        tile, slot, register = place
        if slot is None:
            return self.tap_maps[tile][register]
        context = self.slots[tile][slot]
        return {
            CARRIER_RATE: context.carrier_rate,
            CODE_RATE: context.code_rate,
            LFSR_A: context.lfsr_a,
            LFSR_B: context.lfsr_b,
            A_END: context.a_end,
            CODE_LEN: context.code_len,
            CONTROL: context.control_value(),
        }[register]

    def write(self, address, data):
        """A configuration write, made before the next accepted sample."""
        address &= 0xFFFC
        data &= WORD_MASK
        if address == STATUS:
            self.status &= ~data
            return
        if address == EARLY_COUNT:
            self.early_count = 0
            return
        if address == SAT_COUNT:
            self.sat_count = 0
            return
        if address == PROMPT_FLOOR:
            self.prompt_floor = data
            return
        if SIG_CFG <= address < SIG_CFG + 4 * SIGNALS:
            signal = self.signals[(address - SIG_CFG) >> 2]
            signal.config = data & 0x1FFFFF
            signal.clear()
            return
        place = self._slot_register(address)
        if place is None:
            return
        tile, slot, register = place
        if slot is None:
            self.tap_maps[tile][register] = data & 0x1F
            for context in self.slots[tile]:
                context.disturb_pending = True
            return
        context = self.slots[tile][slot]
        context.disturb_pending = True
        if register == CARRIER_RATE:
            context.carrier_rate = data
        elif register == CODE_RATE:
            context.code_rate = data
        elif register == LFSR_A:
            context.lfsr_a = data & 0x3FFF3FFF
        elif register == LFSR_B:
            context.lfsr_b = data & 0x3FFF3FFF
        elif register == A_END:
            context.a_end = data & 0x13FFF
        elif register == CODE_LEN:
            context.code_len = data & 0x3FFF
        elif register == CONTROL:
            enable = bool(data & 1)
            if (enable and not context.enable) or data & 4:
                context.restarts_pending += 1
            context.enable = enable
            context.band = (data >> 1) & 1

    # samples
    def early_sample(self):
        self.status |= STATUS_EARLY
        self.early_count = min(0xFFFF, self.early_count + 1)

    def sample(self, lower, upper):
        """One accepted sample: drains, pending configuration, then correlation."""
        number = self.accepted
        index = number % PERIOD
        for tile in range(TILES):
            tap_map = self.tap_maps[tile]
            for slot in range(SLOTS):
                g = 4 * tile + slot
                context = self.slots[tile][slot]
                fresh = index == period_start(g)
                if fresh:
                    self._drain(g, context, number)
                if context.disturb_pending:
                    context.last_disturb = number
                    context.disturb_pending = False
                if context.restarts_pending:
                    context.load_context()
                    context.assign = (context.assign + context.restarts_pending) & 0xF
                    context.restarts_pending = 0
                if fresh:
                    context.disabled_in_period = False
                if not context.enable:
                    context.disabled_in_period = True
                    continue
                context.process(lower & 0xF, upper & 0xF, tap_map, fresh)
        self.last_index = index
        self.accepted += 1

    def _drain(self, g, context, number):
        window = number - PERIOD - 31
        partial = context.disabled_in_period or (
            context.last_disturb is not None and context.last_disturb >= window)
        sums = [(signed(context.sum_i[tap], 14), signed(context.sum_q[tap], 14))
                for tap in range(self.taps)]
        record = self.engine(g, sums, partial, context.assign)
        self.drains.append((number, g, partial, record))

    # coherent, power and metric stages
    def engine(self, g, sums, partial, assign):
        """One drain of signal g at the top; returns the index of the record formed, or None."""
        signal = self.signals[g]
        if partial:
            signal.clear()
            return None
        bank = g % self.banks
        first_coherent = signal.coh_count == 0
        first_power = signal.nc_count == 0
        last_coherent = signal.coh_count == signal.coh_len
        for tap, (sum_i, sum_q) in enumerate(sums):
            word = bank_address(g, tap, self.taps)[1]
            if first_coherent:
                coh_i = sum_i & WORD_MASK
                coh_q = sum_q & WORD_MASK
            else:
                old = self.coherent_sram[bank][word]
                coh_i = (old + sum_i) & WORD_MASK
                coh_q = ((old >> 32) + sum_q) & WORD_MASK
            self.coherent_sram[bank][word] = (coh_q << 32) | coh_i
        if not last_coherent:
            signal.coh_count += 1
            return None
        signal.coh_count = 0
        if first_power:
            signal.clip = False
        for tap in range(self.taps):
            word = bank_address(g, tap, self.taps)[1]
            coherent = self.coherent_sram[bank][word]
            value_i, clip_i = saturate16(signed(coherent, 32) >> signal.shift)
            value_q, clip_q = saturate16(signed(coherent >> 32, 32) >> signal.shift)
            if clip_i or clip_q:
                signal.clip = True
            power = value_i * value_i + value_q * value_q
            if not first_power:
                power = min(POWER_MAX, power + self.power_sram[bank][word])
            self.power_sram[bank][word] = power
        if signal.nc_count != signal.nc_len:
            signal.nc_count += 1
            return None
        signal.nc_count = 0
        powers = [self.power_sram[bank][bank_address(g, tap, self.taps)[1]]
                  for tap in range(self.taps)]
        beats = self.record(g, powers, signal.clip, assign)
        self.records.append(beats)
        self.saturated_record(beats)
        return len(self.records) - 1

    def saturated_record(self, beats):
        """STATUS.saturated and SAT_COUNT for a record formed, whether the FIFO admits it or not."""
        if any(beat >> SAT_BIT & 1 for beat in beats):
            self.status |= STATUS_SATURATED
            self.sat_count = min(0xFFFF, self.sat_count + 1)

    def record(self, g, powers, clip, assign):
        """The beats of one metric record, spacings 1 upwards."""
        beats = []
        power_p = powers[0]
        floor = power_p == 0 or power_p < self.prompt_floor
        for k in range(1, self.spacings + 1):
            power_e = powers[2 * k - 1]
            power_l = powers[2 * k]
            if floor:
                dl = sm = -32768
            else:
                dl, sm = quotients(power_p, power_e, power_l)
            sat = clip or POWER_MAX in (power_p, power_e, power_l)
            beat = (dl & 0xFFFF) | ((sm & 0xFFFF) << 16)
            beat |= g << 32
            beat |= k << 38
            beat |= int(floor) << 42
            beat |= int(sat) << SAT_BIT
            beat |= (assign & 0xF) << 44
            beat |= int(k == self.spacings) << 48
            beats.append(beat)
        return beats
