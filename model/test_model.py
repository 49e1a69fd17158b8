"""Self-test of the reference model (python3 model/test_model.py)."""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sdm_model as sdm  # noqa: E402


def map_faults(mapping, taps):
    """Every fault of a bank and word map over all signals and taps."""
    faults = []
    owner = {}
    bank_count = sdm.banks(taps)
    for g in range(sdm.SIGNALS):
        for tap in range(taps):
            bank, word = mapping(g, tap, taps)
            if not 0 <= bank < bank_count:
                faults.append("g %d tap %d: bank %d of %d" % (g, tap, bank, bank_count))
            if not 0 <= word < 256:
                faults.append("g %d tap %d: word %d outside 0-255" % (g, tap, word))
            place = (bank, word & 0xFF)
            if place in owner:
                faults.append("g %d tap %d: shares bank %d word %d with g %d tap %d"
                              % ((g, tap) + place + owner[place]))
            owner[place] = (g, tap)
    return faults


def three_bank_map(g, tap, taps):
    """The map with three banks at every TAPS; it overflows at TAPS = 20."""
    return g % 3, (g // 3) * taps + tap


def enable_all(model, control=0x1):
    for g in range(sdm.SIGNALS):
        tile, slot = divmod(g, 4)
        model.write(sdm.TILE_BASE + 0x100 * tile + 0x20 * slot + sdm.CONTROL, control)


class BankMap(unittest.TestCase):

    def test_map_holds_every_signal_and_tap(self):
        for taps in (12, 16, 20):
            with self.subTest(taps=taps):
                self.assertEqual(map_faults(sdm.bank_address, taps), [])

    def test_check_rejects_three_banks_at_20_taps(self):
        faults = map_faults(three_bank_map, 20)
        self.assertTrue(faults)
        self.assertIn("outside 0-255", faults[0])

    def test_model_uses_the_map(self):
        model = sdm.SdmModel(taps=20)
        self.assertEqual(model.banks, 4)
        self.assertEqual(sdm.bank_address(47, 19, 20), (3, 11 * 20 + 19))


class Arithmetic(unittest.TestCase):

    def test_sample_code(self):
        self.assertEqual(sdm.decode_sample(0b1001), (-1, 3))
        for nibble in range(16):
            self.assertEqual(sdm.encode_sample(*sdm.decode_sample(nibble)), nibble)

    def test_rotation_bound(self):
        for phase in range(8):
            for nibble in range(16):
                i_rot, q_rot = sdm.rotate(*sdm.decode_sample(nibble), phase << 29)
                self.assertLessEqual(abs(i_rot), 9)
                self.assertLessEqual(abs(q_rot), 9)
        self.assertEqual(sdm.rotate(3, 3, 0), (9, 3))
        self.assertEqual(sdm.rotate(3, 3, 7 << 29), (3, 9))

    def test_quotient_example(self):
        self.assertEqual(sdm.quotients(1000, 600, 400), (6553, 16384))
        self.assertEqual(sdm.quotients(1000, 400, 600), (-6553, 16384))
        self.assertEqual(sdm.quotients(1, 2, 0), (32767, 32767))
        self.assertEqual(sdm.quotients(1, 0, 2), (-32767, 32767))

    def test_saturation(self):
        self.assertEqual(sdm.saturate16(32768), (32767, True))
        self.assertEqual(sdm.saturate16(-32768), (-32768, False))
        self.assertEqual(sdm.saturate16(-32769), (-32768, True))


class CodeGenerator(unittest.TestCase):

    def test_end_state_short_cycle(self):
        slot = sdm.Slot(16)
        slot.lfsr_a = (0x2011 << 16) | 0x1ABC
        slot.code_len = 0x3FFF
        slot.load_context()
        states = [slot.a]
        for _ in range(20):
            slot.step_code()
            states.append(slot.a)
        slot.a_end = (1 << 16) | states[9]
        slot.load_context()
        seen = []
        for _ in range(30):
            seen.append(slot.a)
            slot.step_code()
        self.assertEqual(seen[:10], states[:10])
        self.assertEqual(seen[10:20], states[:10])

    def test_code_length_reload(self):
        slot = sdm.Slot(16)
        slot.lfsr_a = (0x2011 << 16) | 0x0001
        slot.lfsr_b = (0x0403 << 16) | 0x0005
        slot.code_len = 6
        slot.load_context()
        start = (slot.a, slot.b)
        for _ in range(7):
            slot.step_code()
        self.assertEqual((slot.a, slot.b, slot.n), start + (0,))

    def test_chip_count_wraps(self):
        # A code length written below the chip count is met only after the 14-bit count wraps.
        slot = sdm.Slot(16)
        slot.lfsr_a = (0x2011 << 16) | 0x0001
        slot.lfsr_b = (0x0403 << 16) | 0x0005
        slot.code_len = 0x3FFF
        slot.load_context()
        start = (slot.a, slot.b)
        for _ in range(100):
            slot.step_code()
        slot.code_len = 10
        for _ in range(0x4000 - 100 + 10):
            slot.step_code()
        self.assertEqual(slot.n, 10)
        slot.step_code()
        self.assertEqual((slot.a, slot.b, slot.n), start + (0,))


class Drains(unittest.TestCase):

    def test_first_drains_after_configuration(self):
        model = sdm.SdmModel()
        enable_all(model)
        for _ in range(1100):
            model.sample(0, 0)
        partial = {(number, g): flag for number, g, flag, _ in model.drains}
        for g in range(sdm.SIGNALS):
            self.assertTrue(partial[(10 * g, g)])
            self.assertEqual(partial[(10 * g + 512, g)], g <= 3)

    def test_restart_window(self):
        model = sdm.SdmModel()
        address = sdm.TILE_BASE + 0x100 + sdm.CONTROL
        model.write(address, 1)
        for _ in range(40 + 512 + 512 - 31):
            model.sample(0, 0)
        model.write(address, 0x5)
        for _ in range(600):
            model.sample(0, 0)
        flags = [(number, flag) for number, g, flag, _ in model.drains if g == 4]
        self.assertEqual(flags, [(40, True), (552, False), (1064, True), (1576, True)])
        self.assertEqual(model.read(address) >> 8, 2)

    def test_constant_signal_sums(self):
        model = sdm.SdmModel()
        model.write(sdm.SIG_CFG + 4 * 5, 0)
        model.write(sdm.TILE_BASE + 0x100 + 0x20 + sdm.CONTROL, 1)
        for _ in range(50 + 512 + 1):
            model.sample(0b0101, 0)
        records = [record for _, g, _, record in model.drains if record is not None]
        self.assertEqual(len(records), 1)
        beat = model.records[records[0]][0]
        self.assertEqual(beat & 0xFFFF, 0)
        self.assertEqual((beat >> 16) & 0xFFFF, 32767)
        self.assertEqual((beat >> 32) & 0x3F, 5)
        self.assertEqual((beat >> 38) & 0xF, 1)
        power = model.power_sram[5 % 3][(5 // 3) * 16]
        self.assertEqual(power, (512 * 9) ** 2 + (512 * 3) ** 2)

    def test_floor_and_clip(self):
        model = sdm.SdmModel()
        model.prompt_floor = 5
        beats = model.record(3, [4] + [9] * 15, False, 7)
        self.assertEqual(beats[0] & 0xFFFFFFFF, 0x80008000)
        self.assertEqual((beats[0] >> 42) & 3, 1)
        self.assertEqual((beats[-1] >> 44) & 0x1F, 0x17)
        beats = model.record(3, [sdm.POWER_MAX] + [1] * 15, False, 0)
        self.assertTrue(all(beat >> 43 & 1 for beat in beats))
        beats = model.record(3, [100] * 16, True, 0)
        self.assertTrue(all(beat >> 43 & 1 for beat in beats))


class SaturatedRecords(unittest.TestCase):

    def clipped_record(self, model, g=5):
        model.write(sdm.SIG_CFG + 4 * g, 4)
        sums = [(8191, 0)] * model.taps
        for _ in range(5):
            formed = model.engine(g, sums, False, 0)
        return model.records[formed]

    def test_revision(self):
        self.assertEqual(sdm.SdmModel(taps=20).read(sdm.ID), 0xAD5D1402)

    def test_clipped_record_sets_flag_and_count(self):
        model = sdm.SdmModel()
        record = self.clipped_record(model)
        self.assertTrue(all(beat >> 43 & 1 for beat in record))
        self.assertEqual(model.read(sdm.STATUS), sdm.STATUS_SATURATED)
        self.assertEqual(model.read(sdm.SAT_COUNT), 1)

    def test_any_beat_counts_once(self):
        model = sdm.SdmModel()
        model.saturated_record(model.record(3, [100] * 16, False, 0))
        self.assertEqual((model.read(sdm.STATUS), model.read(sdm.SAT_COUNT)), (0, 0))
        powers = [100] * 16
        powers[2] = sdm.POWER_MAX
        beats = model.record(3, powers, False, 0)
        self.assertEqual([beat >> 43 & 1 for beat in beats], [1, 0, 0, 0, 0, 0, 0])
        model.saturated_record(beats)
        powers = [100] * 16
        powers[14] = sdm.POWER_MAX
        beats = model.record(3, powers, False, 0)
        self.assertEqual([beat >> 43 & 1 for beat in beats], [0, 0, 0, 0, 0, 0, 1])
        model.saturated_record(beats)
        self.assertEqual((model.read(sdm.STATUS), model.read(sdm.SAT_COUNT)),
                         (sdm.STATUS_SATURATED, 2))

    def test_clears(self):
        model = sdm.SdmModel()
        self.clipped_record(model)
        model.write(sdm.STATUS, 0xF)
        model.write(sdm.DROP_COUNT, 0)
        self.assertEqual((model.read(sdm.STATUS), model.read(sdm.SAT_COUNT)),
                         (sdm.STATUS_SATURATED, 1))
        model.write(sdm.STATUS, sdm.STATUS_SATURATED)
        model.write(sdm.SAT_COUNT | 1, 0x5)
        self.assertEqual((model.read(sdm.STATUS), model.read(sdm.SAT_COUNT)), (0, 0))
        self.clipped_record(model)
        model.reset()
        self.assertEqual((model.read(sdm.STATUS), model.read(sdm.SAT_COUNT)), (0, 0))

    def test_count_holds_at_ffff(self):
        model = sdm.SdmModel()
        beats = model.record(3, [sdm.POWER_MAX] * 16, False, 0)
        for _ in range(0x10001):
            model.saturated_record(beats)
        self.assertEqual(model.read(sdm.SAT_COUNT), 0xFFFF)

    def test_partial_drain_forms_no_record(self):
        model = sdm.SdmModel()
        model.write(sdm.SIG_CFG + 4 * 5, 4)
        for _ in range(4):
            model.engine(5, [(8191, 0)] * 16, False, 0)
        model.engine(5, [(8191, 0)] * 16, True, 0)
        self.assertEqual((model.read(sdm.STATUS), model.read(sdm.SAT_COUNT)), (0, 0))


if __name__ == "__main__":
    unittest.main()
