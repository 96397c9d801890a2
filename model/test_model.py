"""Unit tests of the reference model."""

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pimc_model as pm  # noqa: E402


class Arithmetic(unittest.TestCase):

    def test_rshift_negative(self):
        # -7 / 4 = -1.75, plus a half is -1.25, floor -2
        self.assertEqual(pm.rshift(-7, 2), -2)
        # -6 / 4 = -1.5 rounds up to -1
        self.assertEqual(pm.rshift(-6, 2), -1)
        # -2 / 4 = -0.5 rounds up to 0
        self.assertEqual(pm.rshift(-2, 2), 0)
        self.assertEqual(pm.rshift(-3, 1), -1)
        self.assertEqual(pm.rshift(-5, 0), -5)
        self.assertEqual(pm.rshift(5, 1), 3)

    def test_saturation_bounds(self):
        self.assertEqual(pm.sat_s(2047, 12), 2047)
        self.assertEqual(pm.sat_s(2048, 12), 2047)
        self.assertEqual(pm.sat_s(-2048, 12), -2048)
        self.assertEqual(pm.sat_s(-2049, 12), -2048)
        self.assertEqual(pm.sat_s(1 << 40, 32), 2147483647)
        self.assertEqual(pm.sat_s(-(1 << 40), 32), -2147483648)
        self.assertEqual(pm.sat_u(-1, 16), 0)
        self.assertEqual(pm.sat_u(65536, 16), 65535)

    def test_full_scale_powers(self):
        # 2^31 + 2^15 >> 16 = 32768, then 2^30 + 2^15 >> 16 = 16384
        p = pm.power((-32768, -32768))
        self.assertEqual(p, 32768)
        self.assertEqual(pm.power2(p), 16384)
        # 32767^2 + 2^15 = 1073709057, over 2^16 is 16383.50002
        p = pm.power((32767, 0))
        self.assertEqual(p, 16383)
        # 16383^2 + 2^15 = 268435457, over 2^16 is 4096.00002
        self.assertEqual(pm.power2(p), 4096)
        # 2^30 + 32767^2 + 2^15 = 2147450881, over 2^16 is 32767.4998
        self.assertEqual(pm.power((-32768, 32767)), 32767)
        # 2 * 181^2 = 65522 is just under 2^16 and rounds up to 1
        self.assertEqual(pm.power((181, 181)), 1)
        self.assertEqual(pm.power((128, 127)), 0)
        # 362^2 + 2^15 = 163812, over 2^16 is 2.4996
        self.assertEqual(pm.power2(362), 2)

    def test_third_order_full_scale(self):
        x = (-32768, 32767)
        p = pm.power(x)
        self.assertEqual(pm.basis(x, p, 0), (-2048, 2047))
        # -32768 * 32767 = -1073709056, plus 2^19, over 2^20 is -1023.4999,
        # and 32767 * 32767 = 1073676289, plus 2^19, over 2^20 is 1024.4997
        self.assertEqual(pm.basis(x, p, 20), (-1024, 1024))
        # the same plus 2^20, over 2^21, are -511.49 and 512.47
        self.assertEqual(pm.basis(x, p, 21), (-512, 512))

    def test_lane_product(self):
        self.assertEqual(pm.cmul((3, -2), (-5, 7)), (-1, 31))
        # 2048 * 32768 - 2047 * 32767 = 34815
        self.assertEqual(pm.cmul((-2048, 2047), (-32768, 32767)), (34815, -134182912))
        self.assertEqual(pm.cmul((-2048, -2048), (-32768, -32768)), (0, 1 << 27))

    def test_packing(self):
        self.assertEqual(pm.pack((-1, 2), 12), 0x002FFF)
        self.assertEqual(pm.unpack(0x800FFF, 12), (-1, -2048))


def run_items(model, samples):
    """Feed (cycle, branch, i, q) samples, resolving time-outs on the way."""
    timeouts = []
    ready = []
    for cycle, b, i, q in samples:
        for deadline, item in sorted(timeouts, key=lambda entry: entry[0]):
            if deadline <= cycle:
                ready += model.timeout(deadline, item)
        timeouts = [entry for entry in timeouts if entry[0] > cycle]
        done, waiting = model.tx(cycle, b, i & 0xFFFF, q & 0xFFFF)
        ready += done
        timeouts += [(item.accept + pm.TIMEOUT, item) for item in waiting]
    return ready, timeouts


NEIGHBOUR = sum(((b + 1) % 8) << (3 * b) for b in range(8))


class Pairing(unittest.TestCase):

    def setUp(self):
        self.model = pm.Model(4)
        self.model.write(0, pm.PARTNER, NEIGHBOUR)

    def test_partner_later_in_round(self):
        ready, waiting = run_items(self.model, [(100, 0, 1000, 0), (108, 1, 2000, 0)])
        self.assertEqual([(item.branch, item.ready) for item in ready], [(0, 108)])
        self.assertEqual([item.branch for _deadline, item in waiting], [0, 1])
        self.assertEqual(self.model.count["cross_missed"], 0)
        # branch 1's sample of the last round does not pair the new round's
        ready, waiting = run_items(self.model, [(164, 0, 1000, 0)])
        self.assertEqual([(item.branch, item.ready) for item in ready], [(1, 164)])
        self.assertEqual([(item.branch, item.round) for _deadline, item in waiting], [(0, 2)])

    def test_sign_of_zero_residual(self):
        # 1000^2 + 3000^2 + 2^15 = 10032768, over 2^16 is 153.09
        x = (1000, -3000)
        self.assertEqual(pm.power(x), 153)
        self.model.write(0, pm.SHIFT, 4)
        run_items(self.model, [(0, 0, x[0], x[1]), (8, 1, 5, 5)])
        # x * 153 over 16 is (9562.5, -28687.5), narrowed to s12
        self.assertEqual(self.model.terms[0][0].third, (2047, -2048))
        # uncommitted, so y = r = (0, -1): sI = +1 for zero, sQ = -1
        self.model.rx(9, 0, 0, -1)
        # dI = 2047 + 2048 = 4095, dQ = -2047 - (-2048) = 1
        self.assertEqual(self.model.acc_mem[0, 0, pm.THIRD, 0], (4095, 1))

    def test_ignored_until_branch0(self):
        run_items(self.model, [(10, 3, 1, 1), (20, 5, 1, 1), (30, 0, 1, 1)])
        self.assertEqual(self.model.count["tx_ignored"], 2)
        self.assertEqual(self.model.n[0], 1)
        self.assertEqual(self.model.n[3], 0)

    def test_close_at_new_round(self):
        ready, _waiting = run_items(self.model, [(0, 0, 1, 1), (8, 1, 1, 1), (16, 2, 1, 1), (64, 0, 1, 1)])
        closed = [item for item in ready if item.cross_state == "closed"]
        # branch 1 found its partner 2; branch 2 waits for 3, which never came
        self.assertEqual([(item.branch, item.ready) for item in closed], [(2, 64)])
        self.assertEqual(self.model.count["cross_missed"], 1)

    def test_timeout(self):
        ready, waiting = run_items(self.model, [(0, 0, 1, 1), (8, 1, 1, 1)])
        deadline, item = waiting[1]
        self.assertEqual(deadline, 72)
        ready = self.model.timeout(deadline, item)
        self.assertEqual([(item.branch, item.ready, item.cross_state) for item in ready],
                         [(1, 72, "closed")])

    def test_window_edges(self):
        run_items(self.model, [(0, 0, 1, 1), (8, 1, 1, 1)])
        out = self.model.rx(8, 0, 5, 6)
        self.assertEqual(out[3:5], ("C", 8))
        self.model = pm.Model(4)
        self.model.write(0, pm.PARTNER, NEIGHBOUR)
        run_items(self.model, [(0, 0, 1, 1), (8, 1, 1, 1)])
        out = self.model.rx(8 + 55, 0, 5, 6)
        self.assertEqual(out[3:5], ("C", 8))
        out = self.model.rx(8 + 55, 0, 5, 6)
        self.assertEqual(out[3], "U")
        self.assertEqual(self.model.count["rx_overrun"], 1)
        self.model = pm.Model(4)
        self.model.write(0, pm.PARTNER, NEIGHBOUR)
        run_items(self.model, [(0, 0, 1, 1), (8, 1, 1, 1)])
        out = self.model.rx(8 + 56, 0, 5, 6)
        self.assertEqual(out, (0, 5, 6, "U", -1, 64))
        self.assertEqual(self.model.count["rx_unmatched"], 1)
        self.assertEqual(self.model.count["est_expired"], 1)
        out = self.model.rx(7, 1, 5, 6)
        self.assertEqual(out[3], "U")


class ReceiveEntries(unittest.TestCase):

    def test_closest_spacing_in_rule(self):
        model = pm.Model(3)
        model.write(0, pm.PARTNER, NEIGHBOUR)
        run_items(model, [(0, 0, 1000, 0), (12, 1, 1000, 0), (64, 0, 1000, 0)])
        # late edge of the item ready at 12, then the ready edge of the next
        self.assertEqual(model.rx(67, 0, 5, 6)[3:5], ("C", 12))
        run_items(model, [(68, 1, 1000, 0)])
        self.assertEqual(model.rx(68, 0, 5, 6)[3:5], ("C", 68))
        model.read(200, pm.RX_OVERFLOW)
        self.assertEqual(model.notes, [])
        self.assertEqual(model.read(200, pm.RX_OVERFLOW)[0], 0)

    def unmatched_stream(self, model, cycles):
        for cycle in cycles:
            model.rx(cycle, 1, 7, 7)

    def test_starved_branch_overflows(self):
        # Branch 1 takes the output register in every cycle, so branch 3's
        # samples certainly wait, the first in the final register and two
        # in the entries. The model takes two samples in one cycle, which
        # the port never does, to make that certain.
        model = pm.Model(3)
        self.unmatched_stream(model, range(96, 100))
        for cycle in range(100, 120):
            model.rx(cycle, 1, 7, 7)
            if cycle in (100, 102, 104, 106):
                self.assertEqual(model.rx(cycle, 3, 1, 1) is None, cycle == 106)
        self.assertEqual(model.count["rx_overflow"], 1)
        self.assertEqual(model.count["rx_unmatched"], 27)
        self.assertEqual(len(model.outputs[3]), 3)
        self.assertEqual(model.notes, [])

    def test_undecided_is_noted(self):
        model = pm.Model(3)
        self.unmatched_stream(model, range(96, 100))
        # A gap at 103 lets branch 3's first sample leave there or not
        for cycle in range(100, 120):
            if cycle != 103:
                model.rx(cycle, 1, 7, 7)
            if cycle in (100, 101, 102, 103):
                model.rx(cycle, 3, 1, 1)
        self.assertEqual(model.count["rx_overflow"], 0)
        self.assertEqual(len(model.notes), 1)
        self.assertIn("branch 3: receive sample at 103", model.notes[0])


class Datapath(unittest.TestCase):

    def load(self, lanes, seed, rx_branch=None):
        """Sixteen rounds on every branch; receive samples of one branch
        come two cycles after each ready edge."""
        rng = random.Random(seed)
        model = pm.Model(lanes)
        model.write(0, pm.PARTNER, NEIGHBOUR)
        model.write(0, pm.SHIFT, 15 | (11 << 8) | (15 << 16) | (16 << 24))
        for b in range(8):
            for term in range(3):
                for lag in range(2 * lanes):
                    word = rng.getrandbits(32)
                    self.assertEqual(model.write(1, pm.coef_address(b, 1, term, lag), word)[0], pm.OKAY)
        model.write(2, pm.COMMIT, 0xFF)
        ready = []
        for r in range(16):
            for b in range(8):
                x = (rng.randint(-12000, 12000), rng.randint(-12000, 12000))
                done, _waiting = model.tx(100 + 64 * r + 8 * b, b, x[0] & 0xFFFF, x[1] & 0xFFFF)
                ready += done
                for item in done:
                    if item.branch == rx_branch:
                        model.rx(item.ready + 2, item.branch, rng.getrandbits(16), rng.getrandbits(16))
        return model, ready

    def test_lane_tables_match_definition(self):
        for lanes in (3, 4):
            model, ready = self.load(lanes, lanes)
            checked = 0
            for item in ready:
                total = (0, 0)
                b, n = item.branch, item.n
                for cycle, row in enumerate(pm.lane_table(lanes)):
                    for lane, (term, lag, source) in enumerate(row):
                        if lag > item.fill:
                            value = (0, 0)
                        elif source[0] == "reg":
                            value = (item.third, item.fifth, item.cross)[term]
                        elif source[0] == "s":
                            word = model.hist_mem[pm.self_word_location(b, n + source[1])]
                            value = pm.unpack(word >> (24 * source[2]), 12)
                        else:
                            word = model.hist_mem[pm.cross_word_location(b, n + source[1])]
                            value = pm.unpack(word >> (24 * source[2]), 12)
                        location = pm.coef_location(lanes, b, item.coef_set, term, lag)
                        self.assertEqual(location, (lane >> 1, 16 * b + 8 * item.coef_set + cycle, lane & 1))
                        coef = pm.unpack(model.coef_mem[location][0], 16)
                        total = pm.cadd(total, pm.cmul(value, coef))
                so = item.shifts[3]
                expect = tuple(pm.sat_s(pm.rshift(v, so), 16) for v in total)
                self.assertEqual(expect, item.estimate)
                checked += 1
            self.assertGreater(checked, 40)

    def test_coefficient_map_is_one_to_one(self):
        for lanes in (3, 4):
            seen = set()
            for b in range(8):
                for cset in range(2):
                    for term in range(3):
                        for lag in range(2 * lanes):
                            seen.add(pm.coef_location(lanes, b, cset, term, lag))
            self.assertEqual(len(seen), 8 * 2 * 3 * 2 * lanes)
            if lanes == 3:
                self.assertTrue(all(bank == 0 or half == 0 for bank, _address, half in seen))

    def test_correlator_fresh_then_add(self):
        model, ready = self.load(4, 7, rx_branch=3)
        first = [item for item in ready if item.branch == 3]
        self.assertEqual([k for _b, k, _s, _n in model.passes][:14], list(range(12)) + [0, 1])
        # third order at lag 0 got passes 0 and 12: the first overwrote, the second added
        out = model.outputs[3]
        expect = 0
        for index in (0, 12):
            value = first[index].third
            expect += pm.sign(out[index][1]) * value[0] + pm.sign(out[index][2]) * value[1]
        self.assertEqual(model.acc_mem[0, 3, pm.THIRD, 0][0], expect)
        # the frozen set was never active and reads zero
        data, _mask, resp = model.read(10000, pm.corr_address(3, 0, 0, 0))
        self.assertEqual((data, resp), (0, pm.OKAY))
        model.write(10000, pm.SNAPSHOT, 1)
        data, _mask, resp = model.read(10001, pm.corr_address(3, 0, 0, 0))
        self.assertEqual((data, resp), (expect & pm.ALL, pm.OKAY))

    def test_fresh_tap_overwrites_stale_sum(self):
        model, ready = self.load(4, 9, rx_branch=5)
        earlier = [entry for entry in ready if entry.branch == 5]
        stale = model.acc_mem[0, 5, pm.THIRD, 4]
        model.write(10000, pm.SNAPSHOT, 1)
        model.write(10001, pm.SNAPSHOT, 1)
        self.assertEqual(model.corr_active, 0)
        # pass 16 of branch 5 is step 16 mod 12 = 4, the self word at lag 4, in set 0 again
        done, _waiting = model.tx(10064, 0, 100, 100)
        for b in range(1, 8):
            done += model.tx(10064 + 8 * b, b, 3000, -2000)[0]
        item = [entry for entry in done if entry.branch == 5][0]
        out = model.rx(item.ready, 5, 7, 7)
        s_i, s_q = pm.sign(out[1]), pm.sign(out[2])
        third = earlier[item.n - 4].third
        expect = (s_i * third[0] + s_q * third[1], s_q * third[0] - s_i * third[1])
        self.assertNotEqual(stale, (0, 0))
        self.assertEqual(model.acc_mem[0, 5, pm.THIRD, 4], expect)


if __name__ == "__main__":
    unittest.main()
