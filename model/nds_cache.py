from dataclasses import dataclass, field

PARTITIONS = 4
NODE_SETS = 64
NODE_WAYS = 2
LINES = 256
BLOCK_BYTES = 64


@dataclass
class Response:
    port: int
    tag: int
    node: int
    error: bool


@dataclass
class Counters:
    reads: int = 0
    hits: int = 0
    misses: int = 0
    line_hits: int = 0
    axi_reads: int = 0
    fills: int = 0
    axi_errors: int = 0
    stray: int = 0
    replays: int = 0


@dataclass
class NodeWay:
    valid: bool = False
    node: int = 0


@dataclass
class NodeCache:
    """One partition: 64 sets of two ways, one LRU bit per set."""

    ways: list = field(default_factory=lambda: [[NodeWay() for _ in range(NODE_WAYS)]
                                                for _ in range(NODE_SETS)])
    lru: list = field(default_factory=lambda: [0] * NODE_SETS)

    def lookup(self, node):
        index = node % NODE_SETS
        for way, line in enumerate(self.ways[index]):
            if line.valid and line.node == node:
                self.lru[index] = 1 - way
                return True
        return False

    def allocate(self, node):
        # The LRU way is taken even when the other way is invalid.
        index = node % NODE_SETS
        way = self.lru[index]
        self.ways[index][way] = NodeWay(False, node)
        self.lru[index] = 1 - way
        return way

    def fill(self, node, way, error):
        line = self.ways[node % NODE_SETS][way]
        assert line.node == node and not line.valid
        line.valid = not error

    def invalidate(self):
        for index in range(NODE_SETS):
            for line in self.ways[index]:
                line.valid = False


class Streamer:
    """Four partitions, the line cache, the fill tracker and the AXI master."""

    def __init__(self, base=0, failing=()):
        self.partitions = [NodeCache() for _ in range(PARTITIONS)]
        self.line_valid = [False] * LINES
        self.line_tag = [0] * LINES
        self.base_lite = base
        self.base_active = base
        self.failing = set(failing)
        self.counters = Counters()
        self.axi_addresses = []
        self.fill_masks = []
        self.error_node = None

    def read(self, port, node, tag=0):
        return self.read_group([(port, node, tag)])

    def read_group(self, requests):
        """Reads that meet in the partitions and the tracker.

        Misses of one group for one node merge in the tracker, and a second
        read of a node on one port parks on its line. Every group completes
        before the next one starts.
        """
        count = self.counters
        waiting = {}
        for port, node, tag in requests:
            count.reads += 1
            part = self.partitions[port]
            key = (port, node)
            if key in waiting and "way" not in waiting[key]:
                count.hits += 1
                waiting[key]["hit_tags"].append(tag)
                continue
            if key in waiting:
                waiting[key]["readers"].append(tag)
                continue
            if part.lookup(node):
                count.hits += 1
                waiting[key] = {"readers": [], "hit_tags": [tag]}
                continue
            way = part.allocate(node)
            count.misses += 1
            waiting[key] = {"readers": [tag], "hit_tags": [], "way": way}

        # top: line cache, then tracker merge
        tracker = {}
        for (port, node), entry in waiting.items():
            if "way" not in entry:
                continue
            line = node % LINES
            if self.line_valid[line] and self.line_tag[line] == node // LINES:
                count.line_hits += 1
                count.fills += 1
                self.fill_masks.append((node, 1 << port, False))
                entry["error"] = False
                continue
            tracker.setdefault(node, []).append(port)

        for node, ports in tracker.items():
            count.axi_reads += 1
            self.axi_addresses.append(self.base_active + BLOCK_BYTES * node)
            error = node in self.failing
            line = node % LINES
            if error:
                count.axi_errors += 1
                self.line_valid[line] = False
                if self.error_node is None:
                    self.error_node = node
            else:
                self.line_valid[line] = True
                self.line_tag[line] = node // LINES
            count.fills += 1
            self.fill_masks.append((node, sum(1 << p for p in ports), error))
            for port in ports:
                waiting[(port, node)]["error"] = error

        # fill, wake and replay
        responses = []
        for (port, node), entry in waiting.items():
            for tag in entry["hit_tags"]:
                responses.append(Response(port, tag, node, False))
            if "way" not in entry:
                continue
            error = entry["error"]
            self.partitions[port].fill(node, entry["way"], error)
            for tag in entry["readers"]:
                count.replays += 1
                if not error:
                    count.hits += 1
                    self.partitions[port].lookup(node)
                responses.append(Response(port, tag, node, error))
        return responses

    def write_base(self, base):
        self.base_lite = base

    def invalidate(self):
        for part in self.partitions:
            part.invalidate()
        self.line_valid = [False] * LINES
        self.base_active = self.base_lite
