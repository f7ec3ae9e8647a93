import unittest

from nds_cache import BLOCK_BYTES, LINES, NODE_SETS, Streamer


class NodeCacheTest(unittest.TestCase):

    def test_miss_then_hit(self):
        streamer = Streamer(base=0x1000)
        first = streamer.read(0, 5, tag=1)
        second = streamer.read(0, 5, tag=2)
        self.assertEqual([(r.tag, r.node, r.error) for r in first + second], [(1, 5, False), (2, 5, False)])
        count = streamer.counters
        self.assertEqual((count.reads, count.misses, count.hits, count.replays), (2, 1, 2, 1))
        self.assertEqual((count.axi_reads, count.fills, count.line_hits), (1, 1, 0))
        self.assertEqual(streamer.axi_addresses, [0x1000 + 5 * BLOCK_BYTES])

    def test_lru_replacement(self):
        streamer = Streamer()
        x, y, z = 3, 3 + NODE_SETS, 3 + 2 * NODE_SETS
        for node in (x, y, x, z):
            streamer.read(0, node)
        self.assertEqual(streamer.counters.misses, 3)

        # y was least recently used, so z replaced it and x still hits
        streamer.read(0, x)
        self.assertEqual(streamer.counters.misses, 3)
        streamer.read(0, y)
        self.assertEqual(streamer.counters.misses, 4)
        self.assertEqual(streamer.counters.line_hits, 1)
        self.assertEqual(streamer.counters.axi_reads, 3)

    def test_line_cache_shared_by_partitions(self):
        streamer = Streamer()
        streamer.read(0, 77)
        streamer.read(2, 77)
        count = streamer.counters
        self.assertEqual((count.misses, count.line_hits, count.axi_reads, count.fills), (2, 1, 1, 2))

        # a node of the same line replaces it
        streamer.read(1, 77 + LINES)
        streamer.read(3, 77)
        self.assertEqual((count.line_hits, count.axi_reads), (1, 3))

    def test_tracker_merge(self):
        streamer = Streamer()
        responses = streamer.read_group([(0, 9, 1), (1, 9, 2), (1, 9, 3)])
        self.assertEqual(sorted(r.tag for r in responses), [1, 2, 3])
        count = streamer.counters
        self.assertEqual((count.reads, count.misses, count.axi_reads, count.fills), (3, 2, 1, 1))
        self.assertEqual((count.replays, count.hits), (3, 3))
        self.assertEqual(streamer.fill_masks, [(9, 0b11, False)])

    def test_error_fill(self):
        streamer = Streamer(failing={12})
        responses = streamer.read_group([(0, 12, 1), (0, 12, 2)])
        self.assertEqual([(r.tag, r.error) for r in responses], [(1, True), (2, True)])
        count = streamer.counters
        self.assertEqual((count.axi_errors, count.hits, count.replays), (1, 0, 2))
        self.assertEqual(streamer.error_node, 12)

        # neither level keeps the line, so the next read goes to memory again
        streamer.read(0, 12)
        self.assertEqual((count.misses, count.axi_reads, count.line_hits), (2, 2, 0))

    def test_invalidate_takes_new_base(self):
        streamer = Streamer(base=0)
        streamer.read(0, 1)
        streamer.write_base(0x40000)
        streamer.read(0, 1)
        self.assertEqual(streamer.counters.axi_reads, 1)
        streamer.invalidate()
        streamer.read(0, 1)
        self.assertEqual(streamer.axi_addresses, [64, 0x40000 + 64])


if __name__ == "__main__":
    unittest.main()
