"""Stimulus and expected results of every testbench run, from the reference model.

Run from the project root as ``python3 model/gen_cases.py``; it rewrites tests/cases/<run>/.
"""

import argparse
import cmath
import copy
import math
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sdm_model as sdm  # noqa: E402

COMMAND = "python3 model/gen_cases.py"

# command codes, as in tb/ahvaz_sdm_tb.sv
OP_WRITE = 0x01
OP_READ = 0x02
OP_CORR_RESET = 0x04
OP_APB_RESET = 0x05
OP_READY = 0x06
OP_CHECK_DROPS = 0x08
OP_SWEEP = 0x09
OP_FINISH = 0x0A
OP_RELEASE = 0x0B

# command flags
CONCURRENT = 0x01
NO_QUIET = 0x02
SWEEP_CORR = 0x04
STRADDLE = 0x08

# reset options
FIRST_CYCLE = 0x01
WRITE_DURING = 0x02
WITH_PRESETN = 0x04
QUEUED_RECORD = 0x08
SAMPLE_DURING = 0x10
READ_DURING = 0x20

# metric_ready modes
READY_HIGH = 0
READY_LOW = 1
READY_RANDOM = 2

# bench timing, for the watchdog estimate
APB_NS = 130
QUIET_CYCLES = 160
CLOCK_NS = 0.889


def slot_address(g, register):
    tile, slot = divmod(g, 4)
    return sdm.TILE_BASE + 0x100 * tile + 0x20 * slot + register


def tap_address(tile, tap):
    return sdm.TILE_BASE + 0x100 * tile + sdm.TAP_MAP + 4 * tap


def sig_cfg(coh, nc, shift):
    return ((coh - 1) & 0xFF) | (((nc - 1) & 0xFF) << 8) | ((shift & 0x1F) << 16)


def centred_map(taps, step):
    """Early and late pairs step positions apart around the prompt, the spare tap at 31.

    The step shrinks where the widest pair would leave the 32-position delay line.
    """
    count = sdm.spacings(taps)
    while step > 1 and 2 * step * count + step > 31:
        step -= 1
    centre = step * count + step
    positions = [centre]
    for k in range(1, count + 1):
        positions += [centre - step * k, centre + step * k]
    positions += [31] * (taps - len(positions))
    return positions


class SlotSetup:
    """Slot configuration as software writes it."""

    def __init__(self, carrier=0, code_rate=0x40000000, lfsr_a=0, lfsr_b=0,
                 a_end=0, code_len=1022, band=0):
        self.carrier = carrier & 0xFFFFFFFF
        self.code_rate = code_rate & 0xFFFFFFFF
        self.lfsr_a = lfsr_a
        self.lfsr_b = lfsr_b
        self.a_end = a_end
        self.code_len = code_len
        self.band = band

    def replica(self):
        slot = sdm.Slot(16)
        slot.carrier_rate = self.carrier
        slot.code_rate = self.code_rate
        slot.lfsr_a = self.lfsr_a
        slot.lfsr_b = self.lfsr_b
        slot.a_end = self.a_end
        slot.code_len = self.code_len
        slot.load_context()
        return slot


def random_setup(rng, band):
    return SlotSetup(
        carrier=rng.randrange(1 << 32),
        code_rate=rng.randrange(0x20000000, 0x80000000),
        lfsr_a=(rng.randrange(1, 1 << 14) << 16) | rng.randrange(1, 1 << 14),
        lfsr_b=(rng.randrange(1, 1 << 14) << 16) | rng.randrange(1, 1 << 14),
        code_len=rng.randrange(100, 1 << 14),
        band=band)


class Emitter:
    """A satellite in the samples: the code and carrier of a slot setup, delayed."""

    def __init__(self, setup, delay, amplitude):
        self.delay = delay
        self.amplitude = amplitude
        self.start(setup)

    def start(self, setup):
        self.replica = setup.replica()
        self.chips = [0] * self.delay

    def value(self):
        self.chips.append(self.replica.chip())
        chip = self.chips.pop(0)
        angle = 2 * math.pi * self.replica.cp / 2 ** 32
        self.replica.advance()
        return self.amplitude * (1 - 2 * chip) * cmath.exp(1j * angle)


class FullScale:
    """Samples that push the prompt tap of one slot setup to its largest negative sums."""

    def __init__(self, setup, delay):
        self.replica = setup.replica()
        self.delay = delay
        self.chips = [0] * delay

    def nibble(self):
        self.chips.append(self.replica.chip())
        chip = self.chips.pop(0)
        sign = 1 - 2 * chip
        best = None
        for nibble in range(16):
            i_rot, q_rot = sdm.rotate(*sdm.decode_sample(nibble), self.replica.cp)
            score = -sign * (i_rot + q_rot)
            if best is None or score > best[0]:
                best = (score, nibble)
        self.replica.advance()
        return best[1]


class Band:
    """One band of samples: emitters plus Gaussian noise, quantised to 2 bits."""

    def __init__(self, rng, noise=1.0):
        self.rng = rng
        self.noise = noise
        self.emitters = []
        self.full_scale = None
        self.constant = None

    def nibble(self):
        if self.full_scale is not None:
            return self.full_scale.nibble()
        if self.constant is not None:
            return self.constant
        value = complex(self.rng.gauss(0, self.noise), self.rng.gauss(0, self.noise))
        for emitter in self.emitters:
            value += emitter.value()
        threshold = math.sqrt(self.noise ** 2 + sum(e.amplitude ** 2 for e in self.emitters) / 2)

        def level(part):
            return (3 if abs(part) > threshold else 1) * (-1 if part < 0 else 1)
        return sdm.encode_sample(level(value.real), level(value.imag))


class Case:
    """A run: samples, commands and the expected records.

    A write that straddles a sample may land before or after it. The main model takes
    every such write before its sample, and each straddle adds a shadow model that
    takes that one write after it. One more shadow takes all of them after, to show that
    the straddles do not interact. A record that only some models form is optional.
    The bench places each straddle so that its write lands on one side, and one more
    shadow lands every write on its placed side: the bench checks that exactly the
    optional records which that shadow forms arrive.
    """

    def __init__(self, name, taps, seed):
        self.name = name
        self.taps = taps
        self.rng = random.Random(seed)
        self.model = sdm.SdmModel(taps)
        self.shadows = []
        self.all_late = None
        self.placed = None
        self.expected = []
        self.drains_seen = 0
        self.samples = []
        self.commands = []
        self.lower = Band(self.rng)
        self.upper = Band(self.rng)
        self.since_accepted = None
        self.paused = True
        self.estimate_ns = 2000.0

    # stimulus
    def sample(self, spacing=10):
        lower = self.lower.nibble()
        upper = self.upper.nibble()
        if self.paused or self.since_accepted is None:
            accepted = True
        else:
            accepted = self.since_accepted + spacing >= 10
        if self.paused and spacing < 10:
            raise ValueError("an early sample must follow a sample directly")
        self.samples.append((spacing, lower, upper))
        if accepted:
            for model in self.models():
                model.sample(lower, upper)
            self.since_accepted = 0
            self.collect()
        else:
            for model in self.models():
                model.early_sample()
            self.since_accepted += spacing
        self.paused = False
        self.estimate_ns += spacing * CLOCK_NS

    def models(self):
        return [self.model] + self.shadows

    def collect(self):
        """Expected records of the drains made since the last call."""
        models = self.models()
        for position in range(self.drains_seen, len(self.model.drains)):
            drains = [model.drains[position] for model in models]
            number, g = drains[0][:2]
            if any(drain[:2] != (number, g) for drain in drains):
                raise ValueError("%s: the models drain apart at sample %d" % (self.name, number))
            formed = [model.records[drain[3]] for model, drain in zip(models, drains)
                      if drain[3] is not None]
            if not formed:
                continue
            if any(record != formed[0] for record in formed):
                raise ValueError("%s: the records of g %d at sample %d depend on where a write "
                                 "landed" % (self.name, g, number))
            placed = self.placed is not None and drains[models.index(self.placed)][3] is not None
            self.expected.append((formed[0], len(formed) < len(models), placed))
        self.drains_seen = len(self.model.drains)

    def run(self, count, spacing=10, widest=None):
        for _ in range(count):
            self.sample(spacing if widest is None else self.rng.randint(spacing, widest))

    def run_to(self, number):
        """Samples until the model has accepted the given number."""
        while self.model.accepted < number:
            self.sample()

    def command(self, op, flags=0, address=0, data=0, mask=0):
        if not flags & CONCURRENT:
            self.paused = True
            if not flags & NO_QUIET:
                self.estimate_ns += QUIET_CYCLES * CLOCK_NS
        self.commands.append((len(self.samples), op, flags, address, data & 0xFFFFFFFF,
                              mask & 0xFFFFFFFF))

    def write(self, address, data, flags=0):
        for model in self.models():
            model.write(address, data)
        self.command(OP_WRITE, flags, address, data)
        self.estimate_ns += APB_NS

    def straddle(self, address, data, edge):
        """A write with one sample presented during its transfer.

        The bench places the sample so that the write reaches the tile's register at the
        given clk_corr edge after the tile's sample register took the sample (edge 0). The
        write is placed to land after the sample from edge 1 on, and at it up to edge 0.
        The interface lets it take effect at that sample or at the next one, which is
        presented after the transfer has ended.
        """
        late = copy.deepcopy(self.model)
        if self.all_late is None:
            self.all_late = copy.deepcopy(self.model)
            self.placed = copy.deepcopy(self.model)
            self.shadows += [self.all_late, self.placed]
        lands_after = edge >= 1
        for model in self.models():
            if model is not self.all_late and not (model is self.placed and lands_after):
                model.write(address, data)
        self.command(OP_WRITE, STRADDLE, address, data, edge)
        self.estimate_ns += APB_NS
        self.shadows.append(late)
        self.sample()
        late.write(address, data)
        self.all_late.write(address, data)
        if lands_after:
            self.placed.write(address, data)

    def read(self, address, mask=0xFFFFFFFF, flags=0):
        value = self.model.read(address)
        if any(model.read(address) != value for model in self.shadows):
            raise ValueError("%s: a read of %04x depends on where a write landed"
                             % (self.name, address))
        self.command(OP_READ, flags, address, value, mask)
        self.estimate_ns += APB_NS

    def ready(self, mode, param=0):
        self.command(OP_READY, CONCURRENT, mode, param)

    def check_drops(self, zero=True):
        self.command(OP_CHECK_DROPS, 0, 0, len(self.expected), int(zero))
        self.estimate_ns += 1000 + 4 * APB_NS

    def corr_reset(self, options, cut=0, flags=NO_QUIET):
        # The expected records stop at the reset, so none may still be in the engine.
        formed = [number for number, _, _, record in self.model.drains if record is not None]
        if not cut and formed and self.model.accepted - formed[-1] < 25:
            raise ValueError("%s: reset within 25 samples of a record" % self.name)
        self.command(OP_CORR_RESET, flags, options, len(self.expected), cut)
        self.reset_models()
        self.since_accepted = None
        self.estimate_ns += 200 + 4 * APB_NS

    def apb_reset(self, address, mask=0xFFFFFFFF):
        self.command(OP_APB_RESET, CONCURRENT, address, self.model.read(address), mask)
        self.estimate_ns += 100 + APB_NS

    def sweep(self, address, offsets, corr):
        initial = self.model.read(address)
        self.command(OP_SWEEP, SWEEP_CORR if corr else 0, address, offsets, initial)
        if corr:
            self.reset_models()
            self.since_accepted = None
        self.estimate_ns += offsets * (400 + 5 * APB_NS)

    def release_sweep(self, address, offsets):
        self.command(OP_RELEASE, 0, address, offsets)
        self.reset_models()
        self.since_accepted = None
        self.estimate_ns += offsets * (600 + 8 * APB_NS)

    def finish(self, figures=False):
        self.command(OP_FINISH, 0, int(figures), len(self.expected))
        self.estimate_ns += 2000

    def reset_models(self):
        for model in self.models():
            model.reset()

    # configuration
    def configure_slot(self, g, setup, enable=True):
        base = slot_address(g, 0)
        if setup.carrier:
            self.write(base + sdm.CARRIER_RATE, setup.carrier)
        self.write(base + sdm.CODE_RATE, setup.code_rate)
        self.write(base + sdm.LFSR_A, setup.lfsr_a)
        self.write(base + sdm.LFSR_B, setup.lfsr_b)
        if setup.a_end:
            self.write(base + sdm.A_END, setup.a_end)
        self.write(base + sdm.CODE_LEN, setup.code_len)
        if enable:
            self.write(base + sdm.CONTROL, 1 | (setup.band << 1))

    def configure_map(self, tile, positions):
        for tap, position in enumerate(positions):
            if position:
                self.write(tap_address(tile, tap), position)

    # output
    def emit(self, root):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        header = ("// generated by %s --taps %d from model/sdm_model.py; do not edit\n"
                  % (COMMAND, self.taps))
        beats = [beat for record, _, _ in self.expected for beat in record]
        optional = [index | (placed << 31) for index, (_, maybe, placed) in enumerate(self.expected)
                    if maybe]
        watchdog_ns = int(2 * self.estimate_ns + 20000)
        info = [self.taps, len(self.samples), len(self.commands), len(self.expected),
                len(beats), watchdog_ns, len(optional)]
        files = {
            "info.hex": ["%08x" % value for value in info],
            "samples.hex": ["%02x%x%x" % (spacing, upper, lower)
                            for spacing, lower, upper in self.samples],
            "commands.hex": ["%08x%02x%02x%04x%08x%08x" % command for command in self.commands],
            "records.hex": ["%016x" % beat for beat in beats],
            "optional.hex": ["%08x" % index for index in optional],
        }
        for name, lines in files.items():
            path = os.path.join(folder, name)
            if name == "optional.hex" and not lines:
                if os.path.exists(path):
                    os.remove(path)
                continue
            with open(path, "w") as handle:
                handle.write(header)
                if name == "info.hex":
                    handle.write("// TAPS, samples, commands, records, beats, watchdog ns, "
                                 "optional records\n")
                elif name == "optional.hex":
                    handle.write("// records that may be missing, by index; bit 31 is set where "
                                 "the record forms with every straddled write landed as placed\n")
                handle.write("\n".join(lines) + ("\n" if lines else ""))
        return len(self.samples), len(self.commands), len(self.expected)


# runs
def workload(taps):
    case = Case("workload", taps, 1)
    rng = case.rng
    case.write(sdm.PROMPT_FLOOR, 16)
    maps = [centred_map(taps, 1 + tile % 2) for tile in range(sdm.TILES)]
    for tile in range(sdm.TILES):
        case.configure_map(tile, maps[tile])
    emitting = {5: 0, 17: 0, 30: 0, 46: 0, 9: 1, 22: 1, 38: 1}
    for g in range(sdm.SIGNALS):
        band = emitting.get(g, g % 2)
        setup = random_setup(rng, band)
        if g in emitting:
            setup.code_rate = 0x40000000 + rng.randrange(-0x100000, 0x100000)
            setup.carrier = rng.randrange(-0x800000, 0x800000) & 0xFFFFFFFF
            emitter = Emitter(setup, maps[g // 4][0], 0.7)
            (case.upper if band else case.lower).emitters.append(emitter)
        case.configure_slot(g, setup)
        coh, nc = (1, 1) if g < 4 else rng.choice([(1, 1), (2, 1), (1, 2)])
        case.write(sdm.SIG_CFG + 4 * g, sig_cfg(coh, nc, rng.choice([0, 1, 2, 3])))
    case.ready(READY_HIGH)
    case.run(1280)
    case.read(sdm.STATUS, 0xA, CONCURRENT)
    case.run(1280)
    case.read(sdm.STATUS, 0x1F)
    case.read(sdm.LOST_COUNT)
    case.read(sdm.COLL_COUNT)
    case.read(sdm.SAT_COUNT)
    case.read(sdm.EARLY_COUNT)
    case.read(sdm.SAMPLE_INDEX)
    case.check_drops()
    case.finish(figures=True)
    signals = {(record[0] >> 32) & 0x3F for record in case.model.records}
    assert signals == set(range(sdm.SIGNALS)), "a signal has no record"
    return case


def small_setup(case, signals, coh=1, nc=1, shift=0, emitters=True):
    """A few slots of one setup each, with their code in the lower band."""
    rng = case.rng
    tiles = sorted({g // 4 for g in signals})
    for tile in tiles:
        case.configure_map(tile, centred_map(case.taps, 1))
    for g in signals:
        setup = random_setup(rng, 0)
        setup.code_rate = 0x40000000
        setup.carrier = rng.randrange(-0x400000, 0x400000) & 0xFFFFFFFF
        if emitters:
            case.lower.emitters.append(Emitter(setup, centred_map(case.taps, 1)[0], 0.6))
        case.configure_slot(g, setup)
        case.write(sdm.SIG_CFG + 4 * g, sig_cfg(coh, nc, shift))


def reset_corr(taps):
    case = Case("reset_corr", taps, 2)
    signals = [4, 5, 6, 7, 28, 29, 30, 31]
    small_setup(case, signals)
    case.ready(READY_HIGH)
    case.run(1130)
    case.corr_reset(FIRST_CYCLE | SAMPLE_DURING)
    case.read(sdm.STATUS)
    case.read(sdm.EARLY_COUNT)
    case.read(sdm.SAMPLE_INDEX)
    case.read(slot_address(29, sdm.CONTROL))
    case.read(tap_address(7, 3))
    case.lower.emitters = []
    small_setup(case, signals)
    case.run(1150)
    case.read(sdm.SAMPLE_INDEX)
    case.corr_reset(WRITE_DURING | SAMPLE_DURING)
    case.read(sdm.PROMPT_FLOOR)
    case.read(sdm.SIG_CFG + 4 * 5)
    case.lower.emitters = []
    small_setup(case, signals[:4])
    case.run(620)
    case.corr_reset(READ_DURING, flags=0)
    case.read(sdm.ID)
    case.read(slot_address(4, sdm.CODE_RATE))
    case.read(sdm.SAMPLE_INDEX)
    case.check_drops()
    case.finish()
    return case


def reset_apb(taps):
    case = Case("reset_apb", taps, 3)
    signals = [8, 9, 10, 11, 40, 41, 42, 43]
    small_setup(case, signals, coh=2)
    case.write(sdm.PROMPT_FLOOR, 0x1234)
    case.ready(READY_HIGH)
    case.run(700, widest=14)
    case.apb_reset(sdm.SIG_CFG + 4 * 9)
    case.write(sdm.PROMPT_FLOOR, 0x1234, CONCURRENT)
    case.read(sdm.PROMPT_FLOOR, flags=CONCURRENT)
    case.run(600)
    case.apb_reset(slot_address(41, sdm.LFSR_A))
    case.read(sdm.ID, flags=CONCURRENT)
    case.run(900)
    case.read(sdm.STATUS)
    case.check_drops()
    case.finish()
    return case


def reset_both(taps):
    case = Case("reset_both", taps, 4)
    signals = [12, 13, 14, 15]
    small_setup(case, signals)
    case.ready(READY_HIGH)
    case.run(800)
    case.corr_reset(WITH_PRESETN | SAMPLE_DURING)
    case.read(sdm.SIG_CFG + 4 * 12)
    case.write(sdm.PROMPT_FLOOR, 0x00C0FFEE)
    case.sweep(sdm.PROMPT_FLOOR, 12, corr=False)
    case.write(sdm.PROMPT_FLOOR, 0)
    case.write(slot_address(47, sdm.CARRIER_RATE), 0x13572468)
    case.sweep(slot_address(47, sdm.CARRIER_RATE), 12, corr=True)
    case.read(slot_address(47, sdm.CARRIER_RATE))
    case.release_sweep(slot_address(46, sdm.CONTROL), 10)
    case.read(slot_address(46, sdm.CONTROL))
    case.lower.emitters = []
    small_setup(case, signals)
    case.run(1150)
    case.read(sdm.STATUS)
    case.check_drops()
    case.finish()
    return case


def lfsr_end(taps):
    case = Case("lfsr_end", taps, 5)
    rng = case.rng
    prompt = centred_map(taps, 1)[0]
    case.configure_map(2, centred_map(taps, 1))
    a_taps = 0x2A01
    base = SlotSetup(code_rate=0x80000000, lfsr_a=(a_taps << 16) | 0x1F3B,
                     lfsr_b=(0x1C07 << 16) | 0x0A55, code_len=1000)
    replica = base.replica()
    states = [replica.a]
    for _ in range(60):
        replica.step_code()
        states.append(replica.a)
    variants = {
        8: SlotSetup(**dict(vars(base), a_end=(1 << 16) | states[20])),
        9: SlotSetup(**vars(base)),
        10: SlotSetup(**dict(vars(base), a_end=(1 << 16) | states[0], band=1)),
        11: SlotSetup(**dict(vars(base), a_end=(1 << 16) | states[50], code_len=30, band=1)),
    }
    for g, setup in variants.items():
        setup.carrier = rng.randrange(-0x200000, 0x200000) & 0xFFFFFFFF
    case.lower.emitters.append(Emitter(variants[8], prompt, 0.8))
    case.upper.emitters.append(Emitter(variants[11], prompt, 0.8))
    for g, setup in variants.items():
        case.configure_slot(g, setup)
        case.write(sdm.SIG_CFG + 4 * g, sig_cfg(1, 1, 0))
    case.read(slot_address(8, sdm.A_END))
    case.ready(READY_HIGH)
    case.run(1700)
    case.check_drops()
    case.finish()
    return case


def reassign(taps):
    case = Case("reassign", taps, 6)
    rng = case.rng
    prompt = centred_map(taps, 1)[0]
    for tile in (3, 4, 5):
        case.configure_map(tile, centred_map(taps, 1))
    setups = {}
    intervals = {20: (2, 1), 21: (1, 2)}
    for g in range(12, 22):
        setup = random_setup(rng, 0)
        setup.code_rate = 0x40000000
        setup.carrier = rng.randrange(-0x400000, 0x400000) & 0xFFFFFFFF
        setups[g] = setup
        case.configure_slot(g, setup)
        coh, nc = intervals.get(g, (1 if g >= 16 else 2, 1))
        case.write(sdm.SIG_CFG + 4 * g, sig_cfg(coh, nc, 0))
    emitter = Emitter(setups[12], prompt, 0.8)
    case.lower.emitters.append(emitter)
    case.lower.emitters.append(Emitter(setups[14], prompt, 0.6))
    case.configure_map(0, centred_map(taps, 1))
    case.configure_slot(2, SlotSetup(carrier=0x00345678, lfsr_a=(0x2A01 << 16) | 0x1F3B,
                                     lfsr_b=(0x1C07 << 16) | 0x0A55))
    case.write(sdm.SIG_CFG + 4 * 2, sig_cfg(1, 1, 0))

    # slot 3 of tile 3 through 16 assignments, wrapping its number
    case.sample()
    for _ in range(15):
        case.write(slot_address(15, sdm.CONTROL), 0x5)
        case.sample()
    case.read(slot_address(15, sdm.CONTROL))
    case.ready(READY_HIGH)

    # Restarts of g 2 around the sample 32 before its period and of g 18 around the last
    # sample of its period, each with that one sample presented during the write. The
    # restart may land at that sample or at the next, so the period's record is optional.
    # Each write reaches the tile at the given edge of the sample's pass, in its first half
    # for g 2 and in its second half for g 18.
    edges = {2: [1, 2, 3, 4], 18: [8, 9]}
    case.run_to(sdm.period_start(2) + sdm.PERIOD - 32)
    case.straddle(slot_address(2, sdm.CONTROL), 0x5, edges[2][0])

    # g 12: restart mid-period on a new code
    case.run_to(832)
    fresh = random_setup(rng, 0)
    fresh.code_rate = 0x40000000
    case.write(slot_address(12, sdm.LFSR_A), fresh.lfsr_a)
    case.write(slot_address(12, sdm.LFSR_B), fresh.lfsr_b)
    case.write(slot_address(12, sdm.CONTROL), 0x5)
    setups[12].lfsr_a = fresh.lfsr_a
    setups[12].lfsr_b = fresh.lfsr_b
    emitter.start(setups[12])

    # g 13: disabled, then enabled on another satellite
    case.run_to(900)
    case.write(slot_address(13, sdm.CONTROL), 0)
    case.run_to(1000)
    other = random_setup(rng, 0)
    other.code_rate = 0x40000000
    case.configure_slot(13, other, enable=False)
    case.write(slot_address(13, sdm.CONTROL), 0x5)

    # g 14: restart at the sample that drains it
    case.run_to(140 + 1024)
    case.write(slot_address(14, sdm.CONTROL), 0x5)

    # g 15: its record waits under metric_ready low while the slot is reassigned
    case.run_to(150 + 1024 - 2)
    case.ready(READY_LOW)
    case.run_to(150 + 1024 + 6)
    case.write(slot_address(15, sdm.CONTROL), 0x5)
    case.ready(READY_HIGH)

    # tile 4: a tap map change mid-period disturbs all four slots
    case.run_to(1400)
    case.write(tap_address(4, 3), 9)

    case.run_to(sdm.period_start(2) + 3 * sdm.PERIOD - 32)
    case.straddle(slot_address(2, sdm.CONTROL), 0x5, edges[2][1])

    # a write 31 samples before g 18's period makes it partial, 32 before g 19's does not
    case.run_to(1716 - 31)
    case.write(slot_address(18, sdm.CARRIER_RATE), setups[18].carrier)
    case.run_to(1726 - 32)
    case.write(slot_address(19, sdm.CARRIER_RATE), setups[19].carrier)
    # a write while samples flow lands at one of several samples, all in g 16's period
    case.run_to(1850)
    case.write(slot_address(16, sdm.CODE_LEN), setups[16].code_len, CONCURRENT)

    # SIG_CFG writes restart the intervals of g 20 and 21
    case.run_to(1900)
    for g, (coh, nc) in intervals.items():
        case.write(sdm.SIG_CFG + 4 * g, sig_cfg(coh, nc, 0))
    case.run_to(2000)
    case.write(slot_address(17, sdm.CARRIER_RATE), 0x00123456)

    # one record a period from here on
    case.run_to(2280)
    for g in range(12, 22):
        if g != 20:
            case.write(sdm.SIG_CFG + 4 * g, sig_cfg(1, 1, 0))

    # New values written while samples flow, well inside tile 5's periods. The restart after
    # the carrier change makes the context independent of the sample the change landed at.
    case.run_to(2320)
    case.write(sdm.SIG_CFG + 4 * 20, sig_cfg(1, 1, 1), CONCURRENT)
    case.run_to(2400)
    case.write(tap_address(5, 1), 12, CONCURRENT)
    case.run_to(2450)
    case.write(slot_address(21, sdm.CARRIER_RATE), setups[21].carrier ^ 0x00100000, CONCURRENT)
    case.run_to(2500)
    case.write(slot_address(21, sdm.CONTROL), 0x5)

    case.run_to(sdm.period_start(2) + 5 * sdm.PERIOD - 32)
    case.straddle(slot_address(2, sdm.CONTROL), 0x5, edges[2][2])

    # restarts between the last sample of a period and the sample that drains it
    restarts = []
    for g in range(12, 20):
        number = sdm.period_start(g) + 5 * sdm.PERIOD
        case.run_to(number)
        case.write(slot_address(g, sdm.CONTROL), 0x5)
        restarts.append((number, g))
    case.run_to(sdm.period_start(2) + 7 * sdm.PERIOD - 32)
    case.straddle(slot_address(2, sdm.CONTROL), 0x5, edges[2][3])
    case.run_to(sdm.period_start(18) + 7 * sdm.PERIOD - 1)
    case.straddle(slot_address(18, sdm.CONTROL), 0x5, edges[18][0])

    # restarts at known samples, so that later periods do not depend on where the
    # straddling restarts landed
    case.run_to(sdm.period_start(18) + 7 * sdm.PERIOD + 40)
    case.write(slot_address(18, sdm.CONTROL), 0x5)
    case.run_to(sdm.period_start(2) + 8 * sdm.PERIOD + 80)
    case.write(slot_address(2, sdm.CONTROL), 0x5)

    # A write that reaches the tile with the sample lands at it, so g 2's next period is
    # full. With the straddles above, this bounds the configuration and broadcast latency
    # from both sides.
    case.run_to(sdm.period_start(2) + 9 * sdm.PERIOD - 32)
    case.straddle(slot_address(2, sdm.CONTROL), 0x5, 0)
    case.run_to(sdm.period_start(18) + 9 * sdm.PERIOD - 1)
    case.straddle(slot_address(18, sdm.CONTROL), 0x5, edges[18][1])
    case.run_to(sdm.period_start(2) + 10 * sdm.PERIOD + 20)
    case.check_drops()
    case.finish()
    formed = {(number, g) for number, g, _, record in case.model.drains if record is not None}
    for number, g in restarts + [(3272, 20), (3282, 21)]:
        assert (number, g) in formed, "no record of g %d at sample %d" % (g, number)
    maybe = [(record[0] >> 32) & 0x3F for record, optional, _ in case.expected if optional]
    assert sorted(maybe) == [2] * 5 + [18] * 2, "optional records of g %s" % maybe
    return case


def backpressure(taps):
    case = Case("backpressure", taps, 7)
    signals = list(range(4, 20))
    small_setup(case, signals)
    case.ready(READY_RANDOM, (6 << 8) | 128)
    case.run(1100)
    case.ready(READY_RANDOM, (1500 << 8) | 3)
    case.run(900)
    case.ready(READY_HIGH)
    case.run(20)
    case.check_drops(zero=False)
    case.read(sdm.SAT_COUNT)

    # a record queued in the FIFO when rst_corr_n falls
    case.ready(READY_LOW)
    case.run_to(2048 + 40 + 5)
    case.corr_reset(QUEUED_RECORD, cut=1, flags=0)
    case.ready(READY_HIGH)
    case.read(sdm.DROP_COUNT)
    case.lower.emitters = []
    small_setup(case, [4, 5])
    case.ready(READY_RANDOM, (3 << 8) | 200)
    case.run(620)
    case.ready(READY_HIGH)
    case.check_drops(zero=False)
    case.read(sdm.SAT_COUNT)
    case.finish()
    return case


def floor_sat(taps):
    case = Case("floor_sat", taps, 8)
    rng = case.rng
    case.write(sdm.PROMPT_FLOOR, 2)
    for tile in (1, 2):
        case.configure_map(tile, centred_map(taps, 1))
    strong = SlotSetup(carrier=0x20000000, code_rate=0x80000000,
                       lfsr_a=(0x2A01 << 16) | 0x0321, lfsr_b=(0x1C07 << 16) | 0x3A55,
                       code_len=2046, band=1)
    case.upper.full_scale = FullScale(strong, centred_map(taps, 1)[0])
    for g, config in ((4, sig_cfg(11, 2, 0)), (5, sig_cfg(11, 1, 0)), (6, sig_cfg(11, 1, 2))):
        case.configure_slot(g, strong)
        case.write(sdm.SIG_CFG + 4 * g, config)
    noise = {7: sig_cfg(1, 1, 31), 8: sig_cfg(1, 1, 31), 9: sig_cfg(1, 2, 31),
             10: sig_cfg(1, 1, 12), 11: sig_cfg(2, 1, 0)}
    for g, config in noise.items():
        case.configure_slot(g, random_setup(rng, 0))
        case.write(sdm.SIG_CFG + 4 * g, config)

    # g 12: the late tap of spacing 1 on the prompt, so that only its power sum saturates
    prompt = centred_map(taps, 1)[0]
    for tap, position in enumerate((prompt - 1, prompt + 1, prompt)):
        case.write(tap_address(3, tap), position)
    case.configure_slot(12, strong)
    case.write(sdm.SIG_CFG + 4 * 12, sig_cfg(9, 3, 0))

    # The remaining slots clip. With no code and no carrier every tap sums the constant lower
    # band to 4608 a period in I, so eight periods pass 32767 while the power stays far below
    # saturation.
    case.lower.constant = sdm.encode_sample(3, 3)
    clipping = [g for g in range(sdm.SIGNALS) if g not in range(4, 13)]
    for g in clipping:
        case.write(sdm.SIG_CFG + 4 * g, sig_cfg(8, 1, 0))
        case.write(slot_address(g, sdm.CONTROL), 0x1)

    case.ready(READY_HIGH)
    case.run(40 + 512 * 12)
    case.read(sdm.SAT_COUNT)
    case.write(sdm.PROMPT_FLOOR, 0)
    case.run(512 * 16 + 20)
    case.read(sdm.STATUS)
    case.read(sdm.SAT_COUNT)
    case.check_drops()

    model = case.model
    saturated = [record for record in model.records
                 if ((record[0] >> 32) & 0x3F) == 4 and record[0] >> 43 & 1]
    assert saturated, "no record of g 4 with a saturated power sum"
    late = [record for record in model.records if ((record[0] >> 32) & 0x3F) == 12]
    powers = [model.power_sram[12 % model.banks][sdm.bank_address(12, tap, taps)[1]]
              for tap in range(3)]
    assert late and late[-1][0] >> 43 & 1 and not late[-1][1] >> 43 & 1, "g 12 sat bits"
    assert powers[2] == sdm.POWER_MAX and max(powers[:2]) < sdm.POWER_MAX, "g 12 powers"
    for g in clipping:
        records = [record for record in model.records if ((record[0] >> 32) & 0x3F) == g]
        assert records and all(record[0] >> 43 & 1 for record in records), "g %d clip" % g

    # The clipping signals' next records come in one burst. With metric_ready held low
    # through it the FIFO keeps the first and drops the rest, and every one of them
    # counts in SAT_COUNT.
    case.write(sdm.STATUS, sdm.STATUS_SATURATED)
    case.write(sdm.SAT_COUNT, 0)
    last = {}
    for number, g, _, record in model.drains:
        if record is not None and g in clipping:
            last[g] = number
    burst = [number + 8 * sdm.PERIOD for number in last.values()]
    case.run_to(min(burst) - 5)
    case.ready(READY_LOW)
    formed = len(model.records)
    case.run_to((min(burst) + max(burst)) // 2)

    # a clear while records are still forming, which the records after it set again
    case.write(sdm.STATUS, sdm.STATUS_SATURATED, CONCURRENT)
    case.run_to(max(burst) + 5)
    case.ready(READY_HIGH)
    case.run(30)
    case.check_drops(zero=False)
    case.read(sdm.STATUS)
    case.read(sdm.SAT_COUNT)
    case.finish()
    held = [record for record in model.records[formed:] if (record[0] >> 32) & 0x3F in clipping]
    assert len(held) == len(clipping) and all(record[-1] >> 43 & 1 for record in held), \
        "the burst under metric_ready low"
    saturated = [record for record in model.records[formed:] if any(beat >> 43 & 1 for beat in record)]
    assert model.sat_count == len(saturated) < len(model.records) - formed, "SAT_COUNT of the burst"
    return case


def registers(taps):
    case = Case("registers", taps, 9)
    rng = case.rng
    model = case.model
    top = [sdm.ID, sdm.STATUS, sdm.EARLY_COUNT, sdm.DROP_COUNT, sdm.LOST_COUNT,
           sdm.COLL_COUNT, sdm.PROMPT_FLOOR, sdm.SAMPLE_INDEX, sdm.SAT_COUNT]

    # reset values
    for address in top:
        case.read(address)
    for g in range(sdm.SIGNALS):
        case.read(sdm.SIG_CFG + 4 * g)
    for tile in range(sdm.TILES):
        for slot in range(4):
            for register in range(0, sdm.CONTROL + 4, 4):
                case.read(sdm.TILE_BASE + 0x100 * tile + 0x20 * slot + register)
        for tap in range(taps):
            case.read(tap_address(tile, tap))

    # read-back with two patterns in the first and last tiles
    patterns = (0xFFFFFFFF, 0xA5A55A5A)
    for pattern in patterns:
        for tile in (0, sdm.TILES - 1):
            for slot in range(4):
                for register in range(0, sdm.CONTROL, 4):
                    case.write(sdm.TILE_BASE + 0x100 * tile + 0x20 * slot + register,
                               pattern ^ (slot * 0x01010101))
            for tap in range(taps):
                case.write(tap_address(tile, tap), pattern >> tap)
        for tile in (0, sdm.TILES - 1):
            for slot in range(4):
                for register in range(0, sdm.CONTROL, 4):
                    case.read(sdm.TILE_BASE + 0x100 * tile + 0x20 * slot + register)
            for tap in range(taps):
                case.read(tap_address(tile, tap))
        case.write(sdm.PROMPT_FLOOR, pattern)
        case.read(sdm.PROMPT_FLOOR)

    # one distinct value a register, to find aliasing in the decoders
    values = {}
    for g in range(sdm.SIGNALS):
        values[sdm.SIG_CFG + 4 * g] = rng.randrange(1 << 32)
        values[slot_address(g, sdm.CARRIER_RATE)] = rng.randrange(1 << 32)
    for tile in range(sdm.TILES):
        values[tap_address(tile, 0)] = rng.randrange(32)
        values[tap_address(tile, taps - 1)] = rng.randrange(32)
    for address, value in values.items():
        case.write(address, value)
    for address in values:
        case.read(address)

    # unmapped addresses read 0 and ignore writes; bits 1:0 of the address are ignored
    unmapped = [0x0004, 0x000C, 0x0028, 0x002C, 0x00FC, 0x0100 + 4 * sdm.SIGNALS, 0x0FFC,
                0x101C, 0x107C, tap_address(0, taps), 0x10FC,
                sdm.TILE_BASE + 0x100 * sdm.TILES, 0x1F00, 0x2000, 0x8000 + 0x100, 0xFFFC]
    for address in unmapped:
        case.write(address, 0xFFFFFFFF)
    for address in unmapped:
        case.read(address)
    for address in values:
        case.read(address)
    case.write(sdm.PROMPT_FLOOR | 2, 0x13579BDF)
    case.read(sdm.PROMPT_FLOOR | 1)

    # CONTROL: enable, band, restart and the assignment number
    control = slot_address(6, sdm.CONTROL)
    case.write(slot_address(6, sdm.LFSR_A), 0x00010001)
    case.write(control, 0x3)
    case.run(3)
    case.read(control)
    for _ in range(16):
        case.write(control, 0x7)
        case.run(1)
    case.read(control)
    case.write(control, 0x0)
    case.run(1)
    case.write(control, 0x1)
    case.run(1)
    case.read(control)

    # early samples, STATUS.early and the RC counter
    case.run(5)
    case.read(sdm.SAMPLE_INDEX)
    for spacing in (10, 9, 10, 9, 5, 12, 1, 9):
        case.sample(spacing)
    case.read(sdm.SAMPLE_INDEX)
    case.read(sdm.STATUS)
    case.read(sdm.EARLY_COUNT)
    case.read(sdm.EARLY_COUNT)
    case.write(sdm.STATUS, 0x0)
    case.read(sdm.STATUS)
    case.write(sdm.STATUS, 0x1)
    case.read(sdm.STATUS)
    case.write(sdm.EARLY_COUNT, 0)
    case.read(sdm.EARLY_COUNT)
    case.write(sdm.DROP_COUNT, 0)
    case.write(sdm.ID, 0)
    case.write(sdm.SAMPLE_INDEX, 0x1FF)
    for address in top:
        case.read(address)
    assert model.early_count == 0 and model.read(sdm.SAMPLE_INDEX) != 0

    # A_END first, so a register that also takes the writes to its neighbours reads back wrong
    slot_registers = (sdm.A_END, sdm.LFSR_A, sdm.LFSR_B, sdm.CODE_LEN, sdm.CODE_RATE,
                      sdm.CARRIER_RATE)
    for register in slot_registers:
        for g in range(sdm.SIGNALS):
            case.write(slot_address(g, register), rng.randrange(1 << 32))

    # enabling with a restart counts once, enabling an enabled slot not at all
    for g in range(sdm.SIGNALS):
        case.write(slot_address(g, sdm.CONTROL), 0x5)
        case.write(slot_address(g, sdm.CONTROL), 0x1)
    for g in range(sdm.SIGNALS):
        for register in slot_registers + (sdm.CONTROL,):
            case.read(slot_address(g, register))

    # STATUS.saturated and SAT_COUNT from clipped records. After the reset every slot
    # register is 0, so an enabled slot sums the constant lower band to 4608 a period in I,
    # and eight periods clip. g 4 and 5 clip first, g 6 one period later.
    case.corr_reset(0, flags=0)
    case.ready(READY_HIGH)
    case.lower.constant = sdm.encode_sample(3, 3)
    for g, coh in ((4, 8), (5, 8), (6, 9)):
        case.write(sdm.SIG_CFG + 4 * g, sig_cfg(coh, 1, 0))
        case.write(slot_address(g, sdm.CONTROL), 0x1)
    case.run_to(sdm.period_start(5) + 8 * sdm.PERIOD + 40)
    assert model.sat_count == 2 and model.read(sdm.STATUS) == sdm.STATUS_SATURATED
    case.read(sdm.STATUS)
    case.read(sdm.SAT_COUNT)
    case.read(sdm.SAT_COUNT)
    case.write(sdm.STATUS, 0xF)
    case.write(sdm.DROP_COUNT, 0)
    case.write(sdm.EARLY_COUNT, 0)
    case.read(sdm.STATUS)
    case.read(sdm.SAT_COUNT)
    case.write(sdm.STATUS, sdm.STATUS_SATURATED)
    case.read(sdm.STATUS)
    case.read(sdm.SAT_COUNT)
    case.write(sdm.SAT_COUNT | 2, 0x12345678)
    case.read(sdm.SAT_COUNT)
    case.read(sdm.STATUS)
    case.run_to(sdm.period_start(6) + 9 * sdm.PERIOD + 40)
    assert model.sat_count == 1
    case.read(sdm.STATUS)
    case.read(sdm.SAT_COUNT)
    case.corr_reset(0, flags=0)
    case.read(sdm.STATUS)
    case.read(sdm.SAT_COUNT)
    case.read(sdm.ID)
    case.finish()
    return case


def drain_write(taps):
    case = Case("drain_write", taps, 10)
    groups = sdm.groups(taps)
    small_setup(case, [0, 1, 2, 3])
    case.ready(READY_HIGH)

    def first_edge(g):
        return 1 if g % 2 == 0 else groups + 1

    def last_sample(g, periods):
        return sdm.period_start(g) + periods * sdm.PERIOD - 1

    # Each write straddles the last sample of a period of tile 0 and reaches the tile in
    # that slot's pass, so it lands after the sample and the ended period keeps its record.
    # The first period of each slot is partial, from the configuration.
    required = []

    # a band change at the first edge of g 0's pass, a restart at the first edge of g 1's
    last = last_sample(0, 2)
    case.run_to(last)
    case.straddle(slot_address(0, sdm.CONTROL), 0x3, first_edge(0))
    required.append((last + 1, 0))
    last = last_sample(1, 2)
    case.run_to(last)
    case.straddle(slot_address(1, sdm.CONTROL), 0x5, first_edge(1))
    required.append((last + 1, 1))

    # A tap of the last group changes halfway through g 2's pass. Slots 1 and 3 load after
    # the write and take the new map at the straddled sample itself, which the model can't
    # show, so their periods around it must be partial on either side.
    tap = 4 * (groups - 1)
    last = last_sample(2, 2)
    case.run_to(last)
    case.straddle(tap_address(0, tap), centred_map(taps, 1)[tap] + 2, first_edge(2) + groups // 2)
    required.append((last + 1, 2))

    # g 1 restarts again at a known sample, so that its later periods do not depend on where
    # the straddling restart landed. The periods after these writes are partial, so the
    # restarts of all four slots wait for the period after.
    case.run_to(sdm.period_start(1) + 2 * sdm.PERIOD + 200)
    case.write(slot_address(1, sdm.CONTROL), 0x5)
    for g in range(4):
        last = last_sample(g, 4)
        case.run_to(last)
        case.straddle(slot_address(g, sdm.CONTROL), 0x5, first_edge(g))
        required.append((last + 1, g))

    case.run_to(required[-1][0] + 40)

    # A tile that never commits a held write loses every write after it, so each tile holds
    # a write to slot 3, takes a plain write after it, and both are read back. No record of
    # slot 3 forms before the run ends, wherever the held write landed.
    for tile in range(sdm.TILES):
        g = 4 * tile + 3
        length = slot_address(g, sdm.CODE_LEN)
        carrier = slot_address(g, sdm.CARRIER_RATE)
        length_value = 0x1000 + 0x111 * tile
        carrier_value = 0x5A000000 | (tile << 16) | 0x3C3C
        assert case.model.read(length) != length_value, "CODE_LEN of g %d unchanged" % g
        assert case.model.read(carrier) != carrier_value, "CARRIER_RATE of g %d unchanged" % g
        case.run(4)
        case.straddle(length, length_value, groups + 2)
        case.read(length)
        case.write(carrier, carrier_value)
        case.read(carrier)

    case.run(20)
    case.check_drops()
    case.finish()

    # The main model takes each write before its sample, so every required record is
    # optional, and it must form where the writes landed as placed.
    partial = {(number, g) for number, g, _, record in case.model.drains if record is None}
    formed = {(number, g): record for number, g, _, record in case.placed.drains
              if record is not None}
    for number, g in required:
        assert (number, g) in partial, "g %d at sample %d full with the write before" % (g, number)
        assert (number, g) in formed, "no placed record of g %d at sample %d" % (g, number)
        record = case.placed.records[formed[number, g]]
        assert (record, True, True) in case.expected, "g %d at sample %d not required" % (g, number)
    maybe = sorted((record[0] >> 32) & 0x3F for record, optional, _ in case.expected if optional)
    assert maybe == sorted(g for _, g in required), "optional records of g %s" % maybe
    return case


RUNS = [workload, reset_corr, reset_apb, reset_both, lfsr_end, reassign, backpressure,
        floor_sat, registers, drain_write]


def package_taps(path="rtl/common/sdm_pkg.sv"):
    """TAPS as the RTL package sets it, so that the cases follow the design."""
    with open(path) as handle:
        found = re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)\s*;", handle.read())
    if not found:
        raise SystemExit("no TAPS in " + path)
    return int(found.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--taps", type=int, default=package_taps())
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("runs", nargs="*", help="runs to generate (default: all)")
    arguments = parser.parse_args()
    for run in RUNS:
        if arguments.runs and run.__name__ not in arguments.runs:
            continue
        case = run(arguments.taps)
        samples, commands, records = case.emit(arguments.out)
        print("%-13s %6d samples %5d commands %4d records, about %.0f us"
              % (case.name, samples, commands, records, case.estimate_ns / 1000))


if __name__ == "__main__":
    main()
