# ============================================================================
# test_spine.py -- candidate merge and ranked list
# ============================================================================

import random
import unittest

from harness import SpineBench
from rows import unpack_candidate
from port_group import STATUS_DONE, STATUS_ERROR, STATUS_NO_REGISTER
from spine import (CAND_TOTAL, COMMAND_CAPTURE, COMMAND_CLEAR, LIST_CAPTURES,
                   LIST_COMMAND, LIST_DROPS, LIST_SID, LIST_SOURCE,
                   LIST_TOTAL, LIST_UPDATES, PARTITIONS)


def snapshot_entry(spine, index):
    spine.select(index)
    return tuple(spine.read_register(address)[1]
                 for address in (LIST_SID, LIST_TOTAL, LIST_SOURCE))


class MergeTest(unittest.TestCase):

    def test_oldest_first_ties_to_lowest_partition(self):
        bench = SpineBench()
        bench.offer(5, 0x5, 10)
        bench.tick()
        bench.offer(7, 0x7, 10)
        bench.offer(2, 0x2, 10)
        bench.tick()
        bench.offer(0, 0x0, 10)
        bench.tick(20)
        self.assertEqual([sid for _, sid, _ in bench.writes()],
                         [0x5, 0x2, 0x7, 0x0])

    def test_one_list_write_every_second_edge(self):
        bench = SpineBench()
        for partition in range(PARTITIONS):
            bench.offer(partition, 0x100 + partition, 10 + partition)
        bench.tick(30)
        edges = [edge for edge, _, _ in bench.writes()]
        self.assertEqual(len(edges), PARTITIONS)
        self.assertEqual({b - a for a, b in zip(edges, edges[1:])}, {2})
        self.assertEqual(edges[0], 4)
        self.assertEqual(bench.spine.read_register(CAND_TOTAL), (0, 8))

    def test_update_strobe_lasts_one_cycle(self):
        bench = SpineBench()
        bench.offer(3, 0xABC, 5)
        seen = []
        for _ in range(8):
            bench.tick()
            spine = bench.spine
            seen.append((spine.list_upd_valid, spine.list_upd_sid,
                         spine.list_upd_rank))
        self.assertEqual([entry for entry in seen if entry[0]],
                         [(True, 0xABC, 0)])


class RankedListTest(unittest.TestCase):

    def test_match_keeps_largest_single_report(self):
        bench = SpineBench()
        bench.offer(0, 0xA, 100, port=1)
        bench.tick(6)
        bench.offer(0, 0xA, 50, port=2)
        bench.tick(6)
        bench.offer(6, 0xA, 130, port=3)
        bench.tick(6)
        spine = bench.spine
        self.assertEqual(spine.listing(), [(0xA, 130, 6, 3)])
        self.assertEqual(spine.read_register(LIST_UPDATES), (0, 3))

    def test_report_that_raises_nothing_is_written(self):
        bench = SpineBench()
        bench.offer(1, 0xA, 90, port=2)
        bench.offer(2, 0xB, 80)
        bench.tick(12)
        bench.offer(5, 0xA, 90, port=3)
        bench.tick(6)
        self.assertEqual(bench.spine.listing(),
                         [(0xA, 90, 1, 2), (0xB, 80, 2, 0)])
        self.assertEqual(bench.writes()[-1][1:], (0xA, 0))
        self.assertEqual(bench.spine.read_register(LIST_UPDATES), (0, 3))

    def test_equal_totals_keep_the_order_taken(self):
        bench = SpineBench()
        for sid, unit_count in ((0xB, 100), (0xC, 100), (0xA, 60)):
            bench.offer(0, sid, unit_count)
            bench.tick(6)
        bench.offer(1, 0xA, 100)
        bench.tick(6)
        self.assertEqual(bench.spine.ranking(),
                         [(0xB, 100), (0xC, 100), (0xA, 100)])
        bench.offer(2, 0xA, 101)
        bench.tick(6)
        self.assertEqual(bench.spine.ranking()[0], (0xA, 101))
        self.assertEqual(bench.writes()[-1][2], 0)

    def test_equal_totals_from_two_partitions_in_one_cycle(self):
        bench = SpineBench()
        bench.offer(6, 0xE, 40)
        bench.offer(3, 0xD, 40)
        bench.tick(12)
        self.assertEqual(bench.spine.ranking(), [(0xD, 40), (0xE, 40)])
        self.assertEqual([rank for _, _, rank in bench.writes()], [0, 1])

    def test_back_to_back_candidates_of_one_initiator(self):
        bench = SpineBench()
        bench.offer(0, 0xA, 10)
        bench.offer(1, 0xA, 20)
        bench.offer(2, 0xB, 15)
        bench.tick(12)
        self.assertEqual(bench.spine.listing(),
                         [(0xA, 20, 1, 0), (0xB, 15, 2, 0)])
        self.assertEqual([rank for _, _, rank in bench.writes()], [0, 0, 1])

    def test_small_depth_drops_and_counts(self):
        bench = SpineBench(depth=2)
        for sid, unit_count in ((0x1, 50), (0x2, 40), (0x3, 40), (0x4, 45)):
            bench.offer(0, sid, unit_count)
            bench.tick(6)
        self.assertEqual(bench.spine.ranking(), [(0x1, 50), (0x4, 45)])
        self.assertEqual(bench.spine.read_register(LIST_DROPS), (0, 1))

    def test_entry_pushed_off_returns_above_the_last(self):
        bench = SpineBench(depth=3)
        for sid, unit_count in ((0x1, 30), (0x2, 20), (0x3, 10), (0x4, 25)):
            bench.offer(0, sid, unit_count)
            bench.tick(6)
        self.assertEqual([sid for sid, _ in bench.spine.ranking()],
                         [0x1, 0x4, 0x2])
        bench.offer(1, 0x3, 20)
        bench.tick(6)
        self.assertEqual(bench.spine.read_register(LIST_DROPS), (0, 1))
        bench.offer(1, 0x3, 21)
        bench.tick(6)
        self.assertEqual(bench.spine.ranking(),
                         [(0x1, 30), (0x4, 25), (0x3, 21)])


class ExactTopTest(unittest.TestCase):
    """The list equals the exact top of everything it has taken."""

    def test_random_stream_against_exact_top(self):
        generator = random.Random(7)
        bench = SpineBench(depth=8)
        spine = bench.spine
        best = {}
        taken = 0
        for _ in range(3000):
            if generator.random() < 0.3:
                partition = generator.randrange(PARTITIONS)
                bench.offer(partition, generator.randrange(1, 40),
                            generator.randrange(1, 60),
                            port=generator.randrange(4))
            bench.tick()
            takes = sorted([(edge, candidate) for edge, _, _, candidate
                            in spine.update_log]
                           + spine.drop_log, key=lambda take: take[0])
            for edge, candidate in takes[taken:]:
                sid, unit_count, port, _ = unpack_candidate(candidate.data)
                if sid not in best or unit_count > best[sid][0]:
                    best[sid] = (unit_count, edge, candidate.partition, port)
            if len(takes) == taken:
                continue
            taken = len(takes)
            ranked = sorted(best.items(),
                            key=lambda item: (-item[1][0], item[1][1]))
            exact = [(sid, total, partition, port) for sid,
                     (total, _, partition, port) in ranked[:8]]
            self.assertEqual(spine.listing(), exact)
        self.assertGreater(spine.list_drops, 50)


class SnapshotTest(unittest.TestCase):

    def test_capture_copies_the_list_and_counts(self):
        bench = SpineBench()
        bench.offer(4, 0xA, 7, port=1)
        bench.offer(2, 0xB, 9, port=3)
        bench.tick(12)
        spine = bench.spine
        self.assertEqual(snapshot_entry(spine, 0), (0, 0, 0))
        self.assertEqual(spine.write_register(LIST_COMMAND, COMMAND_CAPTURE),
                         STATUS_DONE)
        self.assertEqual(snapshot_entry(spine, 0), (0xB | 1 << 31, 9, 2 | 3 << 4))
        self.assertEqual(snapshot_entry(spine, 1), (0xA | 1 << 31, 7, 4 | 1 << 4))
        self.assertEqual(snapshot_entry(spine, 2), (0, 0, 0))
        self.assertEqual(snapshot_entry(spine, 31), (0, 0, 0))
        self.assertEqual(spine.read_register(LIST_CAPTURES), (0, 1))

        # The snapshot holds while the list moves
        bench.offer(0, 0xA, 20)
        bench.tick(6)
        self.assertEqual(snapshot_entry(spine, 0)[0], 0xB | 1 << 31)

    def test_clear_leaves_snapshot_and_counters(self):
        bench = SpineBench()
        bench.offer(0, 0xA, 7)
        bench.tick(6)
        spine = bench.spine
        spine.write_register(LIST_COMMAND, COMMAND_CAPTURE | COMMAND_CLEAR)
        self.assertEqual(spine.ranking(), [])
        self.assertEqual(snapshot_entry(spine, 0)[:2], (0xA | 1 << 31, 7))
        self.assertEqual(spine.read_register(LIST_UPDATES), (0, 1))
        spine.write_register(LIST_COMMAND, COMMAND_CLEAR)
        self.assertEqual(snapshot_entry(spine, 0)[:2], (0xA | 1 << 31, 7))

        # First candidate after the clear enters at rank 0, even if smaller
        bench.offer(3, 0xC, 1)
        bench.tick(6)
        self.assertEqual(bench.writes()[-1][1:], (0xC, 0))

    def test_core_reset_clears_snapshot(self):
        bench = SpineBench()
        bench.offer(0, 0xA, 7)
        bench.tick(6)
        spine = bench.spine
        spine.write_register(LIST_COMMAND, COMMAND_CAPTURE)
        spine.step(rst_n=False)
        self.assertEqual(spine.read_register(LIST_SID), (STATUS_ERROR, 0))
        self.assertEqual(spine.write_register(LIST_COMMAND, COMMAND_CAPTURE),
                         STATUS_ERROR)
        bench.tick(2)
        self.assertEqual(snapshot_entry(spine, 0), (0, 0, 0))
        self.assertEqual(spine.read_register(LIST_CAPTURES), (0, 0))

    def test_retired_addresses(self):
        spine = SpineBench().spine
        for address in (0x18, 0x1F, 0x14):
            self.assertEqual(spine.read_register(address),
                             (STATUS_NO_REGISTER, 0))
        self.assertEqual(spine.read_register(LIST_COMMAND), (STATUS_DONE, 0))


if __name__ == "__main__":
    unittest.main(verbosity=2)
