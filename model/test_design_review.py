# ============================================================================
# test_design_review.py -- one case for each design review finding
# ============================================================================

import unittest

from harness import Bench, SpineBench, key
from hash_tables import keys_sharing_rows, sids_sharing_totals_row
from hashing import totals_index, way_indices
from port_group import (ALARM_THRESHOLD, BB_CREDIT, DROPPED_CHARGES,
                        PORT_STATUS, TOTAL_THRESHOLD, PortGroup)
from rows import (FLAG_SATURATED, TOTAL_MAX, unpack_candidate,
                  unpack_exchange, unpack_total)
from spine import LIST_DROPS
from strip import Strip

MASK32 = (1 << 32) - 1
LATENCY_LIMIT = 14


def find_row(group, frame_key):
    for way, sram in enumerate(group.ways):
        fields = unpack_exchange(sram.read(way_indices(frame_key)[way]))
        if fields[0] and fields[1] == frame_key:
            return way, fields[2], fields[3]
    return None


def candidates(group):
    return [unpack_candidate(candidate.data)
            for _, candidate in group.candidate_log]


class DesignReviewTest(unittest.TestCase):

    def test_four_ports_valid_together(self):
        """R1: four ports of one partition valid together"""
        # Every event is timed from its own acceptance, so each of the four
        # meets the limit although the fourth waits six cycles to be taken.
        strip = Strip()
        bench = Bench(strip)
        sids = [0x201, 0x202, 0x203, 0x204]
        self.assertEqual(len({totals_index(sid) for sid in sids}), 4)
        bench.write(0, TOTAL_THRESHOLD, 1)
        for port in range(4):
            bench.write(port, BB_CREDIT + port, 1)
        bench.tick()
        for port in range(4):
            bench.send(port, key(0xF00 + port))
        bench.tick(300)
        for port in range(4):
            bench.rrdy(port)
        bench.tick()
        for port, sid in enumerate(sids):
            bench.send(port, key(sid))
        presented = bench.edge + 1
        bench.drain()
        accepted = [edge for edge, _, _, charge
                    in strip.partitions[0].accepted_log if charge]
        self.assertEqual([edge - accepted[0] for edge in accepted],
                         [0, 2, 4, 6])
        self.assertLessEqual(accepted[0] - presented, 2)
        self.assertEqual(strip.latencies(), [9, 9, 9, 9])
        self.assertLessEqual(max(strip.latencies()), LATENCY_LIMIT)

    def test_sram_write_replaces_row(self):
        """R2: a write replaces the SRAM row"""
        group = PortGroup()
        bench = Bench(group)
        colliding = keys_sharing_rows(5)
        bench.open_port(0)

        # Repeated frames of one exchange, each through the SRAM
        for count, wait in enumerate((10, 20, 30, 40), start=1):
            bench.send_after_wait(0, wait, colliding[0])
            bench.drain()
            self.assertEqual(find_row(group, colliding[0])[2], count)
        self.assertEqual(find_row(group, colliding[0]), (0, 100, 4))

        # Eviction followed by a hit
        for wait, frame_key in zip((50, 60, 70), colliding[1:4]):
            bench.send_after_wait(0, wait, frame_key)
        bench.send_after_wait(0, 80, colliding[4])
        bench.drain()
        self.assertIsNone(find_row(group, colliding[1]))
        bench.send_after_wait(0, 90, colliding[4])
        bench.drain()
        self.assertEqual(find_row(group, colliding[4]), (1, 170, 2))

        # Clear after reset
        bench.tick(2, rst_n=False)
        bench.tick(300)
        self.assertFalse(any(any(sram.rows) for sram in group.ways))

    def test_credit_count_clamps_after_reset(self):
        """R5: the credit count clamps after a core reset"""
        group = PortGroup()
        bench = Bench(group)
        monitor = group.monitor(0)
        bench.write(0, BB_CREDIT, 8)
        bench.tick()
        for sent in (3, 3, 2):
            for frame in range(sent):
                bench.send(0, key(0x500, oxid=bench.edge * 4 + frame))
            bench.tick()
        bench.drain()
        self.assertTrue(monitor.zero)

        # Reset with eight frames outstanding, then the firmware reload
        bench.tick(3, rst_n=False)
        bench.tick(300)
        bench.write(0, ALARM_THRESHOLD, 50)
        bench.write(0, BB_CREDIT, 8)
        bench.tick()
        for count in (3, 3, 2):
            bench.rrdy(0, count)
            bench.tick()
        self.assertEqual(monitor.count, 8)

        # The link drains all eight credits and stalls
        for sent in (3, 3, 2):
            for frame in range(sent):
                bench.send(0, key(0x501, oxid=bench.edge * 4 + frame))
            bench.tick()
        bench.tick(60)
        self.assertTrue(group.alarm[0])

    def test_shared_totals_row_wears_down_resident(self):
        """R6, R9: two initiators on one totals row"""
        group = PortGroup()
        bench = Bench(group)
        resident, newcomer = sids_sharing_totals_row(2)
        bench.write(0, TOTAL_THRESHOLD, 10)
        bench.write(2, BB_CREDIT + 2, 8)
        bench.open_port(0)
        bench.send_after_wait(0, 2000, key(resident))
        bench.open_port(1)

        # The resident's uncharged frames alternate with the newcomer's
        for frame in range(6):
            bench.send(2, key(resident, did=2, oxid=frame), rrdy=1)
            bench.tick()
            bench.send_after_wait(1, 600, key(newcomer))
        bench.drain()

        self.assertEqual(group.read_register(DROPPED_CHARGES)[1], 3)
        row = group.totals.read(totals_index(newcomer))
        self.assertEqual(unpack_total(row), (1, newcomer, 1800))
        self.assertEqual([(sid, units) for sid, units, _, _
                          in candidates(group)],
                         [(resident, 15), (newcomer, 14)])

    def test_ranking_by_largest_single_report(self):
        """R7, plan change: ranking by the largest single-partition total"""
        strip = Strip()
        bench = Bench(strip)
        first, second = 0x0A0001, 0x0B0002
        bench.write_all(TOTAL_THRESHOLD, 1000)
        for port, wait, sid in ((8, 900000, second), (0, 600000, first),
                                (4, 600000, first)):
            bench.open_port(port)
            bench.send_after_wait(port, wait, key(sid, did=port))
            bench.drain()
        self.assertEqual(strip.spine.listing(),
                         [(second, 900000 >> 7, 2, 0),
                          (first, 600000 >> 7, 0, 0)])
        self.assertEqual(strip.spine.list_upd_rank, 1)

    def test_units_saturate(self):
        """R7: candidate units saturate only at 2^39 cycles"""
        group = PortGroup()
        bench = Bench(group)
        bench.open_port(0)
        for _ in range(130):
            bench.send_after_wait(0, MASK32, key(0x600))
        bench.drain()
        sent = candidates(group)
        self.assertEqual(sent[1], (0x600, (2 * MASK32) >> 7, 0, 0))
        self.assertEqual(len(sent), 128)
        self.assertEqual(sent[-1], (0x600, MASK32, 0, FLAG_SATURATED))
        self.assertEqual(unpack_total(group.totals.read(totals_index(0x600))),
                         (1, 0x600, TOTAL_MAX))

    def test_full_list_admission(self):
        """R10, plan change: an initiator starved a little in every partition"""
        bench = SpineBench()
        for index in range(16):
            bench.offer(index % 8, 0x100 + index, 165 - index)
        bench.tick(40)
        spine = bench.spine
        self.assertEqual(spine.ranking()[-1], (0x10F, 150))

        # 100 units in each of eight partitions stay out
        for partition in range(8):
            bench.offer(partition, 0x300, 100)
        bench.tick(24)
        self.assertEqual(spine.read_register(LIST_DROPS)[1], 8)
        self.assertNotIn(0x300, [sid for sid, _ in spine.ranking()])

        # Equal to the last total stays out, one above it takes the last place
        bench.offer(5, 0x300, 150)
        bench.tick(6)
        self.assertEqual(spine.read_register(LIST_DROPS)[1], 9)
        bench.offer(2, 0x300, 151, port=3)
        bench.tick(6)
        self.assertEqual(spine.listing()[-2:], [(0x10E, 151, 6, 0),
                                                (0x300, 151, 2, 3)])
        self.assertNotIn(0x10F, [sid for sid, _ in spine.ranking()])

        # The entry pushed off returns only above the last total, and
        # pushes off the newcomer that took its place
        bench.offer(7, 0x10F, 151)
        bench.tick(6)
        self.assertNotIn(0x10F, [sid for sid, _ in spine.ranking()])
        bench.offer(7, 0x10F, 152)
        bench.tick(6)
        self.assertEqual(spine.ranking()[-2:], [(0x10F, 152), (0x10E, 151)])
        self.assertNotIn(0x300, [sid for sid, _ in spine.ranking()])
        self.assertEqual(spine.read_register(LIST_DROPS)[1], 10)

    def test_count_valid_flag_after_reset(self):
        """R11: no interval until BB_CREDIT is written after a reset"""
        group = PortGroup()
        bench = Bench(group)
        bench.open_port(0)
        bench.tick(3, rst_n=False)
        bench.tick(300)
        self.assertEqual(group.read_register(PORT_STATUS)[1] >> 16 & 1, 0)
        bench.write(0, ALARM_THRESHOLD, 50)
        bench.tick()
        bench.send(0, key(0x800))
        bench.tick(200)
        self.assertFalse(group.alarm[0])
        self.assertEqual(group.monitor(0).timer, 0)

        # Reload with a link reset that restores full credit
        bench.write(0, BB_CREDIT, 1)
        bench.tick()
        self.assertEqual(group.read_register(PORT_STATUS)[1] >> 16 & 1, 1)
        bench.send(0, key(0x800, oxid=2))
        bench.tick(60)
        self.assertTrue(group.alarm[0])

    def test_charge_follows_frame_when_event_waits(self):
        """R13: the charge stays with its frame while the event waits"""
        frames = [key(0x700, oxid=index) for index in range(4)]
        lags = []
        for offset in range(8):
            group = PortGroup()
            bench = Bench(group)
            bench.write(0, BB_CREDIT, 1)
            bench.tick()
            schedule = {offset: frames[0], offset + 300: None,
                        offset + 301: frames[1], offset + 302: None,
                        offset + 303: frames[2], offset + 305: None,
                        offset + 306: frames[3]}
            sent_edges = {}
            for index in range(offset + 340):
                for port in (1, 2, 3):
                    if len(bench.waiting[port]) < 2:
                        bench.send(port, key(0x710 + port, oxid=index),
                                   rrdy=1)
                if index in schedule:
                    if schedule[index] is None:
                        bench.rrdy(0)
                    else:
                        bench.send(0, schedule[index])
                        sent_edges[schedule[index]] = bench.edge + 1
                bench.tick()
            log = [(edge, frame_key, charge)
                   for edge, port, frame_key, charge in group.accepted_log
                   if port == 0]
            self.assertEqual([(frame_key, charge) for _, frame_key, charge
                              in log],
                             list(zip(frames, (0, 300, 1, 2))))
            lags.append(log[1][0] - sent_edges[frames[3]])
        self.assertGreater(max(lags), 0)


if __name__ == "__main__":
    unittest.main(verbosity=2)
