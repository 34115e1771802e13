#!/usr/bin/env python3
import argparse
import os
import random
import sys

GENERATOR = "model/mvpn_disp_model.py --write tests/cases"
IMAGE_WORDS = 16384
IMAGE_TAG = 0x4D564450

CONTEXT, SG, OIF = 0, 1, 2
FORWARD, CONTEXT_MISS, SG_MISS, RPF_FAIL = 0, 1, 2, 3

ROW_CMD, STATUS = 0x004, 0x005
DROP_CONTEXT, DROP_SG, DROP_RPF = 0x008, 0x009, 0x00A

WRITE, READ_CHECK, WAIT_IDLE = 0, 1, 2


# FIELD HELPERS

def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def fold(value, width):
    assert 0 <= value < (1 << width)
    index = 0
    for low in range(0, width, 8):
        index ^= (value >> low) & 0xFF
    return index


def context_key(aggregate, ua_label, tunnel_label):
    return (aggregate << 40) | (ua_label << 20) | tunnel_label


def context_index(aggregate, ua_label, tunnel_label):
    return fold(context_key(aggregate, ua_label, tunnel_label), 41)


def sg_index(vrf, source, group):
    return fold((group << 44) | (source << 12) | vrf, 76)


# PACKING

def pack_lse(label, traffic_class, bottom, ttl):
    return (label << 12) | (traffic_class << 9) | (bottom << 8) | ttl


def pack_header(lse0, lse1, handle, source, group, length, spare=0):
    return (lse0 | (lse1 << 32) | (handle << 64) | (source << 84)
            | (group << 116) | (length << 148) | (spare << 164))


def pack_context_row(valid, aggregate, tunnel_label, ua_label, vrf, root_pe):
    return (valid | (aggregate << 1) | (tunnel_label << 2) | (ua_label << 22)
            | (vrf << 42) | (root_pe << 54))


def pack_sg_row(valid, vrf, source, group, upstream_pe, list_head, any_upstream, spare=0):
    return (valid | (vrf << 1) | (source << 13) | (group << 45) | (upstream_pe << 77)
            | (list_head << 87) | (any_upstream << 97) | (spare << 98))


def pack_node(oifs, next_valid, next_address, filler=(), spare=0):
    # unused slots hold whatever software left there, the receiver ignores them
    assert 1 <= len(oifs) <= 4
    slots = list(oifs) + list(filler)[:4 - len(oifs)]
    slots += [(0, 0)] * (4 - len(slots))
    node = len(oifs) - 1
    for number, (port, encap) in enumerate(slots):
        node |= ((port << 16) | encap) << (2 + 22 * number)
    return node | (next_valid << 90) | (next_address << 91) | (spare << 101)


def pack_request(handle, length, node, first, last):
    return handle | (length << 20) | (bits(node, 89, 0) << 36) | (first << 126) | (last << 127)


def pack_row_cmd(table, bank, row):
    return (table << 12) | (bank << 8) | row


# TABLES

class Tables:
    def __init__(self):
        self.rows = {}

    def copy(self):
        other = Tables()
        other.rows = dict(self.rows)
        return other

    def write(self, table, bank, row, data):
        if table == CONTEXT and bank < 4:
            self.rows[(table, bank, row)] = data & ((1 << 64) - 1)
        elif table == SG:
            self.rows[(table, bank, row)] = data & ((1 << 128) - 1)
        elif table == OIF and bank < 4:
            self.rows[(table, bank, row)] = data & ((1 << 128) - 1)

    def read(self, table, bank, row):
        return self.rows.get((table, bank, row), 0)

    def used(self, table, bank, row):
        return (table, bank, row) in self.rows

    def outcome(self, header):
        lse0 = bits(header, 31, 0)
        lse1 = bits(header, 63, 32)
        handle = bits(header, 83, 64)
        source = bits(header, 115, 84)
        group = bits(header, 147, 116)
        length = bits(header, 163, 148)
        aggregate = 1 - bits(lse0, 8, 8)
        tunnel_label = bits(lse0, 31, 12)
        ua_label = bits(lse1, 31, 12) if aggregate else 0

        # context lookup
        index = context_index(aggregate, ua_label, tunnel_label)
        context = None
        for way in range(4):
            row = self.read(CONTEXT, way, index)
            if (bits(row, 0, 0) and bits(row, 1, 1) == aggregate
                    and bits(row, 21, 2) == tunnel_label and bits(row, 41, 22) == ua_label):
                context = row
                break
        if context is None:
            return CONTEXT_MISS, []
        vrf = bits(context, 53, 42)
        root_pe = bits(context, 63, 54)

        # (S,G) lookup
        index = sg_index(vrf, source, group)
        entry = None
        for way in range(8):
            row = self.read(SG, way, index)
            if (bits(row, 0, 0) and bits(row, 12, 1) == vrf
                    and bits(row, 44, 13) == source and bits(row, 76, 45) == group):
                entry = row
                break
        if entry is None:
            return SG_MISS, []

        # RPF
        if not bits(entry, 97, 97) and bits(entry, 86, 77) != root_pe:
            return RPF_FAIL, []

        # list walk
        requests = []
        address = bits(entry, 96, 87)
        while True:
            node = self.read(OIF, address >> 8, address & 0xFF)
            last = 1 - bits(node, 90, 90)
            requests.append(pack_request(handle, length, node, int(not requests), last))
            if last:
                return FORWARD, requests
            if len(requests) >= 1024:
                raise ValueError("list loops")
            address = bits(node, 100, 91)


    # ways of each table that gave this header's outcome
    def ways(self, header):
        lse0 = bits(header, 31, 0)
        aggregate = 1 - bits(lse0, 8, 8)
        tunnel_label = bits(lse0, 31, 12)
        ua_label = bits(header, 63, 44) if aggregate else 0
        index = context_index(aggregate, ua_label, tunnel_label)
        hits = [way for way in range(4) if self.read(CONTEXT, way, index) & 1
                and bits(self.read(CONTEXT, way, index), 41, 1)
                == (ua_label << 21) | (tunnel_label << 1) | aggregate]
        used = {(CONTEXT, hits[0], index)} if hits else set()
        if not hits:
            return used, 0
        vrf = bits(self.read(CONTEXT, hits[0], index), 53, 42)
        index = sg_index(vrf, bits(header, 115, 84), bits(header, 147, 116))
        entries = [way for way in range(8) if self.read(SG, way, index) & 1
                   and bits(self.read(SG, way, index), 76, 1)
                   == (bits(header, 147, 116) << 44) | (bits(header, 115, 84) << 12) | vrf]
        if entries:
            used.add((SG, entries[0], index))
            kind, requests = self.outcome(header)
            if kind == FORWARD:
                address = bits(self.read(SG, entries[0], index), 96, 87)
                for _ in requests:
                    used.add((OIF, address >> 8, address & 0xFF))
                    address = bits(self.read(OIF, address >> 8, address & 0xFF), 100, 91)
        return used, len(hits) > 1 or len(entries) > 1


# Each way of the context and (S,G) tables and each list bank must decide some header's outcome
# on its own, and two-way hits must show that the lower way wins.
def check_way_use(case):
    tables = case.states[0]
    decided = set()
    shadowed = {CONTEXT: 0, SG: 0}
    for header in case.headers:
        used, double = tables.ways(header)
        outcome = tables.outcome(header)
        for table, bank, row in used:
            without = tables.copy()
            without.rows.pop((table, bank, row), None)
            if without.outcome(header) != outcome:
                decided.add((table, bank))
                if double and table != OIF:
                    shadowed[table] += 1
    for table, banks in ((CONTEXT, 4), (SG, 8), (OIF, 4)):
        for bank in range(banks):
            assert (table, bank) in decided, "%s: table %d bank %d decides no outcome" % (case.name, table, bank)
    assert shadowed[CONTEXT] and shadowed[SG], "%s: no lowest-way case" % case.name


# REGISTER MAP

class Registers:
    # None marks a register that no write has set since power-up
    def __init__(self, known=True):
        self.staging = [0, 0, 0, 0] if known else [None, None, None, None]
        self.row_cmd = 0 if known else None
        self.pending = False
        self.core_ready = True
        self.counters = {DROP_CONTEXT: 0, DROP_SG: 0, DROP_RPF: 0}

    def write(self, address, data):
        old = self.read(address)
        if address < 4 and not self.pending:
            self.staging[address] = data
        elif address == ROW_CMD and not self.pending:
            self.row_cmd = data
            self.pending = True
        return old

    def read(self, address):
        if address < 4:
            return self.staging[address]
        if address == ROW_CMD:
            return self.row_cmd
        if address == STATUS:
            return int(self.pending) | (int(self.core_ready) << 1)
        return self.counters.get(address, 0)

    def row_data(self):
        data = 0
        for number, word in enumerate(self.staging):
            data |= word << (32 * number)
        return data

    def finish_row_write(self, tables):
        table = bits(self.row_cmd, 13, 12)
        data = self.row_data()
        if table == CONTEXT:
            data &= (1 << 64) - 1
        tables.write(table, bits(self.row_cmd, 10, 8), bits(self.row_cmd, 7, 0), data)
        self.pending = False


# CASE BUILDER

class Flow:
    def __init__(self, aggregate, tunnel_label, ua_label, source, group):
        self.aggregate = aggregate
        self.tunnel_label = tunnel_label
        self.ua_label = ua_label
        self.source = source
        self.group = group
        self.sg_way = None
        self.sg_index = None
        self.sg_row = None


class Context:
    def __init__(self, aggregate, tunnel_label, ua_label, vrf, root_pe, way):
        self.aggregate = aggregate
        self.tunnel_label = tunnel_label
        self.ua_label = ua_label
        self.vrf = vrf
        self.root_pe = root_pe
        self.way = way

    def row(self, valid=1, vrf=None, root_pe=None):
        return pack_context_row(valid, self.aggregate, self.tunnel_label, self.ua_label,
                                self.vrf if vrf is None else vrf,
                                self.root_pe if root_pe is None else root_pe)

    def index(self):
        return context_index(self.aggregate, self.ua_label, self.tunnel_label)


class CaseBuilder:
    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.random = random.Random(seed)
        self.tables = Tables()
        self.rows = []
        self.updates = []
        self.headers = []
        self.states = []
        self.params = []
        self.script = []
        self.handles = set()
        self.nodes = set()
        self.labels = set()

    # random draws on getrandbits only, so every Python 3 gives the same cases
    def bits(self, width):
        return self.random.getrandbits(width)

    def below(self, limit):
        width = max(1, (limit - 1).bit_length())
        while True:
            value = self.random.getrandbits(width)
            if value < limit:
                return value

    def pick(self, items):
        return items[self.below(len(items))]

    def load(self, table, bank, row, data):
        self.rows.append((table, bank, row, data))
        self.tables.write(table, bank, row, data)

    def update(self, table, bank, row, data):
        self.updates.append((table, bank, row, data))
        return len(self.updates) - 1

    def new_label(self):
        while True:
            label = self.bits(20)
            if label not in self.labels and label >= 16:
                self.labels.add(label)
                return label

    def new_handle(self):
        while True:
            handle = self.bits(20)
            if handle not in self.handles and handle != 0xFFFFF:
                self.handles.add(handle)
                return handle

    def free_way(self, table, ways, index):
        for way in range(ways):
            if not self.tables.used(table, way, index):
                return way
        raise ValueError("set full")

    def free_set(self, table, ways):
        while True:
            index = self.bits(8)
            if not any(self.tables.used(table, way, index) for way in range(ways)):
                return index

    # the low byte of the tunnel label steers the fold onto the wanted set
    def indexed_labels(self, aggregate, index):
        while True:
            tunnel_label = self.bits(20)
            ua_label = self.bits(20) if aggregate else 0
            tunnel_label ^= context_index(aggregate, ua_label, tunnel_label) ^ index
            if tunnel_label < 16 or tunnel_label in self.labels:
                continue
            if aggregate and (ua_label < 16 or ua_label in self.labels or ua_label == tunnel_label):
                continue
            self.labels.add(tunnel_label)
            if aggregate:
                self.labels.add(ua_label)
            return tunnel_label, ua_label

    # source bits 11:4 land on key bits 23:16, one whole slice of the fold
    def indexed_source(self, vrf, group, index):
        source = self.bits(32)
        return source ^ ((sg_index(vrf, source, group) ^ index) << 4)

    def context(self, aggregate, vrf, root_pe, tunnel_label=None, ua_label=None, way=None, load=True,
                index=None):
        if index is not None:
            tunnel_label, ua_label = self.indexed_labels(aggregate, index)
        tunnel_label = self.new_label() if tunnel_label is None else tunnel_label
        if ua_label is None:
            ua_label = self.new_label() if aggregate else 0
        index = context_index(aggregate, ua_label, tunnel_label)
        way = self.free_way(CONTEXT, 4, index) if way is None else way
        context = Context(aggregate, tunnel_label, ua_label, vrf, root_pe, way)
        if load:
            self.load(CONTEXT, way, index, context.row())
        return context

    def group_address(self):
        return 0xE8000000 | self.bits(24)

    def flow(self, context, list_head, upstream_pe=None, any_upstream=0, way=None,
             source=None, group=None, spare=0, load=True, index=None):
        if index is None:
            source = self.bits(32) if source is None else source
        group = self.group_address() if group is None else group
        if index is not None and source is None:
            source = self.indexed_source(context.vrf, group, index)
        upstream_pe = context.root_pe if upstream_pe is None else upstream_pe
        index = sg_index(context.vrf, source, group)
        way = self.free_way(SG, 8, index) if way is None else way
        row = pack_sg_row(1, context.vrf, source, group, upstream_pe, list_head, any_upstream, spare)
        if load:
            self.load(SG, way, index, row)
        flow = Flow(context.aggregate, context.tunnel_label, context.ua_label, source, group)
        flow.sg_way = way
        flow.sg_index = index
        flow.sg_row = row
        return flow

    def free_node(self, bank=None):
        while True:
            address = (self.below(4) if bank is None else bank) << 8 | self.bits(8)
            if address not in self.nodes:
                self.nodes.add(address)
                return address

    def oifs(self, count):
        return [(self.bits(6), self.bits(16)) for _ in range(count)]

    def node(self, count=None, next_valid=0, next_address=0):
        count = 1 + self.below(4) if count is None else count
        return pack_node(self.oifs(count), next_valid, next_address,
                         filler=self.oifs(4), spare=self.bits(27))

    def chain(self, length, counts=None, banks=None):
        addresses = [self.free_node(None if banks is None else banks[n]) for n in range(length)]
        for number, address in enumerate(addresses):
            last = number == length - 1
            count = None if counts is None else counts[number]
            data = self.node(count, 0 if last else 1, 0 if last else addresses[number + 1])
            self.load(OIF, address >> 8, address & 0xFF, data)
        return addresses

    def header(self, flow, handle=None, length=None, ua_label=None):
        handle = self.new_handle() if handle is None else handle
        length = 64 + self.below(9000) if length is None else length
        traffic_class = self.bits(3)
        ttl = self.bits(8)
        if flow.aggregate:
            lse0 = pack_lse(flow.tunnel_label, traffic_class, 0, ttl)
            ua_label = flow.ua_label if ua_label is None else ua_label
            lse1 = pack_lse(ua_label, self.bits(3), self.bits(1), self.bits(8))
        else:
            lse0 = pack_lse(flow.tunnel_label, traffic_class, 1, ttl)
            lse1 = self.bits(32)
        word = pack_header(lse0, lse1, handle, flow.source, flow.group, length, self.bits(92))
        self.headers.append(word)
        return len(self.headers) - 1

    def unknown_flow(self, aggregate=0):
        return Flow(aggregate, self.new_label(), self.new_label() if aggregate else 0,
                    self.bits(32), self.group_address())

    def snapshot(self):
        self.states.append(self.tables.copy())
        return len(self.states) - 1

    # IMAGE

    def image(self):
        requests = []
        request_lists = {}
        outcomes = []
        for header in self.headers:
            for state in self.states:
                kind, result = state.outcome(header)
                key = tuple(result)
                if key not in request_lists:
                    request_lists[key] = len(requests)
                    requests.extend(result)
                start = request_lists[key] if result else 0
                assert len(result) < (1 << 14) and start < (1 << 16)
                outcomes.append((kind << 30) | (len(result) << 16) | start)

        regions = [
            ("params", self.params, 32),
            ("rows", [self.row_word(*row) for row in self.rows], 142),
            ("headers", self.headers, 256),
            ("outcomes", outcomes, 32),
            ("requests", requests, 128),
            ("updates", [self.row_word(*row) for row in self.updates], 142),
            ("script", self.script, 110),
        ]
        address = 16
        bases = []
        for _, words, _ in regions:
            bases.append((address, len(words)))
            address += len(words) + (-len(words)) % 16
        assert address <= IMAGE_WORDS, self.name

        meta = len(self.states) << 224
        for number, (base, count) in enumerate(bases):
            meta |= (base | count << 16) << (32 * number)
        lines = ["// generated by %s (case %s, seed %d)" % (GENERATOR, self.name, self.seed),
                 "// layout: params, rows, headers, outcomes, requests, updates, script,"
                 " each as count and base, then the state count",
                 "@0", "%064x" % meta, "%064x" % IMAGE_TAG]
        for (name, words, width), (base, _) in zip(regions, bases):
            if not words:
                continue
            lines.append("// %s" % name)
            lines.append("@%x" % base)
            digits = (width + 3) // 4
            lines.extend("%0*x" % (digits, word) for word in words)
        return "\n".join(lines) + "\n"

    @staticmethod
    def row_word(table, bank, row, data):
        return (table << 140) | (bank << 136) | (row << 128) | data


# CASES

def case_workload():
    case = CaseBuilder("workload", 1)
    near = case.context(0, vrf=0x005, root_pe=0x011)
    far = case.context(1, vrf=0x009, root_pe=0x12C)
    flows = []
    for context, length in ((near, 1), (near, 2), (far, 1), (far, 2), (far, 2)):
        flows.append(case.flow(context, case.chain(length)[0]))
    flows.append(case.flow(near, case.chain(2)[0], upstream_pe=0x3FF, any_upstream=1))

    # four OIFs, every field all ones
    ones = case.free_node()
    case.load(OIF, ones >> 8, ones & 0xFF, ((1 << 128) - 1) & ~(1 << 90))
    ones_flow = case.flow(near, ones)

    rpf_flow = case.flow(far, case.chain(1)[0], upstream_pe=0x000)
    miss_flow = case.unknown_flow()

    # CONTEXT WAYS
    # four contexts fill one set, so each hit can come only from its own way
    context_set = case.free_set(CONTEXT, 4)
    stack = [case.context(way % 2, vrf=0x100 + way, root_pe=0x040 + way, index=context_set, way=way)
             for way in range(4)]
    for way, context in enumerate(stack):
        flows.append(case.flow(context, case.chain(1, banks=[way])[0]))
        flows.append(case.flow(context, case.chain(2, banks=[way, 3 - way])[0]))
    owners = [near, far] + stack

    # one key in two ways, each way with its own VRF and list, so only the lower way's list is right
    for number, (low, high) in enumerate(((0, 1), (1, 2), (2, 3), (0, 3), (1, 3), (0, 2))):
        index = case.free_set(CONTEXT, 4)
        for way in range(low):
            filler = case.context(1 - number % 2, vrf=0x180 + 4 * number + way, root_pe=0x080 + way,
                                  index=index, way=way)
            flows.append(case.flow(filler, case.chain(1)[0]))
            owners.append(filler)
        winner = case.context(number % 2, vrf=0x200 + 16 * low + high, root_pe=0x0C0 + number,
                              index=index, way=low)
        loser = Context(winner.aggregate, winner.tunnel_label, winner.ua_label, winner.vrf | 0x800,
                        winner.root_pe ^ 0x3FF, high)
        case.load(CONTEXT, high, index, loser.row())
        flow = case.flow(winner, case.chain(1 + number % 2)[0])
        case.flow(loser, case.chain(1)[0], source=flow.source, group=flow.group)
        flows.append(flow)
        owners.append(winner)

    # (S,G) WAYS
    # eight flows fill one set, so each hit can come only from its own way
    for context in (stack[2], far):
        index = case.free_set(SG, 8)
        for way in range(8):
            banks = [way % 4, (way + 1) % 4][:1 + way % 2]
            flows.append(case.flow(context, case.chain(len(banks), banks=banks)[0], index=index, way=way))

    # one (S,G) in two ways, where the upper way would fail RPF or give another list
    pairs = ((0, 1), (1, 2), (2, 3), (3, 4), (4, 5), (5, 6), (6, 7), (0, 7), (3, 6), (2, 5))
    for number, (low, high) in enumerate(pairs):
        context = owners[number % len(owners)]
        index = case.free_set(SG, 8)
        for way in range(low):
            flows.append(case.flow(context, case.chain(1)[0], index=index, way=way))
        flow = case.flow(context, case.chain(1 + number % 2)[0], index=index, way=low)
        if number % 2:
            case.flow(context, case.chain(1)[0], source=flow.source, group=flow.group, way=high,
                      upstream_pe=context.root_pe ^ 0x155)
        else:
            case.flow(context, case.chain(2)[0], source=flow.source, group=flow.group, way=high)
        flows.append(flow)

    # CONTEXT MISSES
    # each missing key's (S,G) is installed under VRF 0 and under every VRF that a hit can give
    unused = case.indexed_labels(1, context_set)
    miss_flows = [miss_flow, case.unknown_flow(1),
                  Flow(1, unused[0], unused[1], case.bits(32), case.group_address())]
    vrfs = [0] + sorted({context.vrf for context in owners})
    miss_list = case.chain(1)[0]
    for flow in miss_flows:
        while any(case.tables.used(SG, 7, sg_index(vrf, flow.source, flow.group)) for vrf in vrfs):
            flow.source = case.bits(32)
        for vrf in vrfs:
            index = sg_index(vrf, flow.source, flow.group)
            case.load(SG, case.free_way(SG, 8, index), index,
                      pack_sg_row(1, vrf, flow.source, flow.group, 0, miss_list, 1))
    case.snapshot()

    # every target once, then misses right after hits that would pass RPF, then a random mix
    count = 480
    targets = flows + miss_flows + [rpf_flow]
    plan = list(targets)
    for number in range(len(plan) - 1, 0, -1):
        other = case.below(number + 1)
        plan[number], plan[other] = plan[other], plan[number]
    any_upstream = flows[5]
    for flow in miss_flows:
        plan += [any_upstream, flow]
    for way in range(4):
        plan += [flows[6 + 2 * way], miss_flows[2]]
    assert len(plan) < 200
    for number in range(count):
        draw = case.below(100)
        if number == 200:
            ones_header = case.header(ones_flow, handle=0xFFFFF, length=0xFFFF)
            word = case.headers[ones_header]
            case.headers[ones_header] = word | (((1 << 92) - 1) << 164) | (0xFFFFFFFF << 32) | 0xFFF
        elif number < len(plan):
            case.header(plan[number])
        elif draw < 2:
            case.header(rpf_flow)
        elif draw < 4:
            case.header(case.pick(miss_flows))
        else:
            case.header(case.pick(flows))
    case.params = [count]
    check_way_use(case)
    return case


def case_long_lists():
    case = CaseBuilder("long_lists", 2)
    context = case.context(1, vrf=0x0C3, root_pe=0x0F0)
    flows = [case.flow(context, case.chain(8)[0]) for _ in range(2)]
    probe_node = case.free_node()
    probe_flow = case.flow(context, probe_node)
    case.snapshot()

    # every write lands on the probe node, which no stream list reads, and changes only its
    # first staging word
    writes = 12
    content = case.node(count=4)
    for _ in range(writes):
        content = (content & ~0xFFFFFFFF) | case.bits(32)
        case.update(OIF, probe_node >> 8, probe_node & 0xFF, content)
        case.tables.write(*case.updates[-1])
        case.snapshot()

    figure_count = 16
    stream_count = 240
    for number in range(figure_count + stream_count):
        case.header(flows[number % 2])
    probe = case.header(probe_flow)
    case.params = [figure_count, stream_count, probe, writes]
    return case


def case_drops():
    case = CaseBuilder("drops", 3)

    # lowest way wins: invalid way 0, hit in way 1, shadowed hit in way 3
    main = case.context(0, vrf=0x021, root_pe=0x155, way=1)
    case.load(CONTEXT, 0, main.index(), main.row(valid=0, vrf=0x7FF))
    case.load(CONTEXT, 3, main.index(), main.row(vrf=0x3FF, root_pe=0x000))
    aggregate = case.context(1, vrf=0x0A0, root_pe=0x2AA)
    zero_ua = case.context(1, vrf=0x0A1, root_pe=0x001, ua_label=0)

    forward = case.flow(main, case.chain(3, counts=[4, 2, 1])[0])
    rpf = case.flow(main, case.chain(1)[0], upstream_pe=0x154)
    any_upstream = case.flow(main, case.chain(2)[0], upstream_pe=0x154, any_upstream=1)
    spare_bits = case.flow(main, case.chain(1)[0], spare=(1 << 30) - 1)
    aggregate_flow = case.flow(aggregate, case.chain(2, counts=[3, 4])[0])
    zero_ua_flow = case.flow(zero_ua, case.chain(1)[0])

    # lowest (S,G) way wins over an invalid way 0 and a later hit
    shadow_source, shadow_group = case.bits(32), case.group_address()
    index = sg_index(main.vrf, shadow_source, shadow_group)
    shadow_list = case.chain(1)[0]
    case.load(SG, 0, index, pack_sg_row(0, main.vrf, shadow_source, shadow_group,
                                        main.root_pe, shadow_list, 0))
    lowest = case.flow(main, case.chain(2)[0], way=2, source=shadow_source, group=shadow_group)
    case.flow(main, shadow_list, way=5, source=shadow_source, group=shadow_group)

    # (S,G) misses: other VRF, and same set with another group
    elsewhere = case.flow(aggregate, case.chain(1)[0])
    other_vrf = Flow(main.aggregate, main.tunnel_label, 0, elsewhere.source, elsewhere.group)
    same_set = Flow(main.aggregate, main.tunnel_label, 0, forward.source, forward.group ^ 0x00010001)
    while sg_index(main.vrf, same_set.source, same_set.group) != forward.sg_index:
        same_set.source = case.bits(32)
        same_set.group = forward.group ^ 0x00010001

    # context misses
    unknown = case.unknown_flow()
    non_aggregate_of_zero_ua = Flow(0, zero_ua.tunnel_label, 0, zero_ua_flow.source, zero_ua_flow.group)
    invalid_only = case.context(0, vrf=main.vrf, root_pe=main.root_pe, load=False)
    case.load(CONTEXT, invalid_only.way, invalid_only.index(), invalid_only.row(valid=0))
    invalid_only_flow = Flow(0, invalid_only.tunnel_label, 0, forward.source, forward.group)

    # writes that must write nothing: context bank 4, OIF bank 5, table 3
    ghost = case.context(0, vrf=main.vrf, root_pe=main.root_pe, load=False)
    while case.tables.used(CONTEXT, 0, ghost.index()):
        ghost = case.context(0, vrf=main.vrf, root_pe=main.root_pe, load=False)
    ghost_flow = Flow(0, ghost.tunnel_label, 0, forward.source, forward.group)
    bank_one = case.chain(2, banks=[1, 2])
    bank_one_flow = case.flow(main, bank_one[0])

    # live rows sit wherever a table-3 write would land if it aliased
    while True:
        third = case.context(0, vrf=main.vrf, root_pe=main.root_pe, load=False)
        third_row = third.index()
        if not any(case.tables.used(table, 0, third_row) for table in (CONTEXT, SG, OIF)):
            break
    third_flow = Flow(0, third.tunnel_label, 0, forward.source, forward.group)
    case.nodes.add(third_row)
    case.load(OIF, 0, third_row, case.node())
    alias_list_flow = case.flow(main, third_row)
    while True:
        source, group = case.bits(32), case.group_address()
        if sg_index(main.vrf, source, group) == third_row:
            break
    alias_sg_flow = case.flow(main, case.chain(1)[0], way=0, source=source, group=group)
    # every context miss has its (S,G) installed under VRF 0 and the VRFs that rows of the table hold
    miss_list = case.chain(1)[0]
    vrfs = (0, main.vrf, aggregate.vrf, zero_ua.vrf, 0x7FF, 0x3FF)
    for flow in (unknown, zero_ua_flow, forward, aggregate_flow):
        for vrf in vrfs:
            index = sg_index(vrf, flow.source, flow.group)
            key = bits(pack_sg_row(1, vrf, flow.source, flow.group, 0, 0, 0), 76, 0)
            if any(bits(case.tables.read(SG, way, index), 76, 0) == key for way in range(8)):
                continue
            case.load(SG, case.free_way(SG, 8, index), index,
                      pack_sg_row(1, vrf, flow.source, flow.group, 0, miss_list, int(vrf != 0)))

    case.load(CONTEXT, 4, ghost.index(), ghost.row())
    case.load(OIF, 5, bank_one[0] & 0xFF, case.node(next_valid=1, next_address=bank_one[0]))
    case.load(3, 0, third_row, third.row())
    case.snapshot()

    plan = ([forward] * 6 + [rpf] * 5 + [any_upstream] * 4 + [spare_bits] * 2
            + [aggregate_flow] * 4 + [zero_ua_flow] * 2 + [lowest] * 3 + [other_vrf] * 3
            + [same_set] * 2 + [unknown] * 3 + [non_aggregate_of_zero_ua] * 2
            + [invalid_only_flow] * 2 + [ghost_flow] * 2 + [third_flow] * 2
            + [alias_list_flow] * 2 + [alias_sg_flow] * 2 + [bank_one_flow] * 2)
    order = list(range(len(plan)))
    for number in range(len(order) - 1, 0, -1):
        other = case.below(number + 1)
        order[number], order[other] = order[other], order[number]
    for number in order:
        case.header(plan[number])

    # context misses right after a hit that skips RPF
    for flow in (unknown, non_aggregate_of_zero_ua, invalid_only_flow, ghost_flow, third_flow):
        case.header(any_upstream)
        case.header(flow)

    # aggregate header with the wrong upstream-assigned label
    case.header(aggregate_flow, ua_label=aggregate.ua_label ^ 1)

    # register map, with the value each write acknowledge returns
    registers = Registers(known=False)
    script = case.script

    def write(address, data, mask=0xFFFFFFFF):
        old = registers.write(address, data)
        if old is None:
            old, mask = 0, 0
        script.append((WRITE << 76) | (address << 64) | (mask << 32) | (old & mask) | (data << 78))

    def check(address, mask=0xFFFFFFFF):
        expected = registers.read(address) & mask
        script.append((READ_CHECK << 76) | (address << 64) | (mask << 32) | expected)

    patterns = [0xA5A5A5A5, 0x5A5A5A5A, 0xFFFFFFFF, 0x00000001]
    for number, pattern in enumerate(patterns):
        write(number, pattern)
    for number in range(4):
        check(number)
    write(ROW_CMD, pack_row_cmd(3, 7, 0x5A))
    script.append(WAIT_IDLE << 76)
    registers.finish_row_write(Tables())
    check(ROW_CMD)
    for number, pattern in enumerate(patterns):
        write(number, pattern ^ 0xFFFFFFFF)
    check(2)
    for address in (0x006, 0x007, 0x00B, 0x00C, 0x0FF, 0x105, 0x3FF):
        check(address)
    write(STATUS, 0xFFFFFFFF, 0x3)
    check(STATUS, 0x3)
    for address in (DROP_CONTEXT, DROP_SG, DROP_RPF, 0x00C, 0x3FF):
        write(address, 0x12345678)
    for address in (DROP_CONTEXT, DROP_SG, DROP_RPF, 0x00C, 0x3FF):
        check(address)
    case.params = [len(case.headers)]
    return case


def case_backpressure():
    case = CaseBuilder("backpressure", 4)
    near = case.context(0, vrf=0x044, root_pe=0x101)
    far = case.context(1, vrf=0x055, root_pe=0x202)
    flows = [case.flow(near, case.chain(n)[0]) for n in (1, 2, 3, 4)]
    flows += [case.flow(far, case.chain(n)[0]) for n in (1, 2, 4)]
    drop = case.flow(far, case.chain(1)[0], upstream_pe=0x203)
    case.snapshot()
    random_count, stall_count = 240, 48
    for _ in range(random_count):
        case.header(drop if case.below(20) == 0 else case.pick(flows))
    for number in range(stall_count):
        case.header(flows[3] if number % 2 else flows[6])

    # forwarded headers alone, then forwarded headers between drops of every reason
    limit_count, mixed_count = 48, 72
    for number in range(limit_count):
        case.header(flows[number % len(flows)])
    drops = [drop, case.unknown_flow(), Flow(far.aggregate, far.tunnel_label, far.ua_label, case.bits(32),
                                             case.group_address())]
    for number in range(mixed_count):
        case.header(drops[number // 2 % 3] if number % 2 else flows[number // 2 % len(flows)])
    case.params = [random_count, stall_count, limit_count, mixed_count]
    return case


def case_row_writes():
    case = CaseBuilder("row_writes", 5)
    own = case.context(0, vrf=0x0A1, root_pe=0x0B1)
    common = case.context(1, vrf=0x0C1, root_pe=0x0D1)
    other_vrf = 0x0A2

    flow0 = case.flow(own, case.chain(1)[0])
    moved = Context(own.aggregate, own.tunnel_label, own.ua_label, other_vrf, own.root_pe, own.way)
    case.flow(moved, case.chain(2)[0], source=flow0.source, group=flow0.group)
    flow1 = case.flow(common, case.chain(2)[0])
    tail2 = case.chain(2)
    flow2 = case.flow(common, tail2[0])
    node3 = case.chain(1)[0]
    flow3 = case.flow(common, node3)
    long_a = case.flow(common, case.chain(8)[0])
    long_b = case.flow(common, case.chain(8)[0])
    node4 = case.chain(1)[0]
    flow4 = case.flow(common, node4, load=False)

    # one full (S,G) set, whose upper rows are rewritten under traffic
    full_set = case.free_set(SG, 8)
    station = [case.flow(common, case.chain(1 + way % 2)[0], index=full_set, way=way) for way in range(8)]
    case.snapshot()

    # u0 moves flow 0 to another VRF, u1 fails its RPF, u2 rewrites a tail node
    case.update(CONTEXT, own.way, own.index(), own.row(vrf=other_vrf))
    case.update(SG, flow1.sg_way, flow1.sg_index,
                pack_sg_row(1, common.vrf, flow1.source, flow1.group, common.root_pe ^ 0x200,
                            bits(flow1.sg_row, 96, 87), 0))
    case.update(OIF, tail2[1] >> 8, tail2[1] & 0xFF, case.node(next_valid=0))
    spare_node = case.free_node()
    case.update(OIF, spare_node >> 8, spare_node & 0xFF, case.node())
    case.update(SG, flow4.sg_way, flow4.sg_index, flow4.sg_row)

    # a table-3 command still takes a lookup slot
    case.update(3, 0, flow3.sg_index, case.tables.read(SG, flow3.sg_way, flow3.sg_index) ^ 1)

    # u6 gives the way-6 flow another list, u7 fails the way-7 flow's RPF, u8 moves the way-4 flow
    for way, upstream_pe in ((6, common.root_pe), (7, common.root_pe ^ 0x004), (4, common.root_pe)):
        flow = station[way]
        head = case.chain(2 - way % 2)[0] if upstream_pe == common.root_pe else bits(flow.sg_row, 96, 87)
        case.update(SG, way, full_set, pack_sg_row(1, common.vrf, flow.source, flow.group, upstream_pe, head, 0))
    for update in case.updates:
        case.tables.write(*update)
        case.snapshot()

    mixed = [flow0, flow1, flow2, flow3]
    stream = 100
    for _ in range(3):
        for number in range(stream):
            case.header(mixed[number % 4])
    drained_busy = [case.header(flow) for flow in (long_a, long_b, long_a, long_b)]
    drained_later = [case.header(flow) for flow in (long_a, long_b)]
    after = [case.header(flow4), case.header(flow3), case.header(flow2), case.header(flow0)]
    last_stream = len(case.headers)
    for number in range(stream):
        case.header([flow0, flow1, flow2, flow3, flow4][number % 5])

    upper_streams = []
    for _ in range(3):
        upper_streams.append(len(case.headers))
        for number in range(stream):
            case.header([station[6], station[7], station[4], station[5], flow3][number % 5])

    # the ignored command would land on flow 3's node
    ignored_cmd = pack_row_cmd(OIF, node3 >> 8, node3 & 0xFF)
    case.params = [stream, drained_busy[0], len(drained_busy), len(drained_later), after[0],
                   len(after), ignored_cmd, last_stream] + upper_streams
    return case


def reset_case(name, seed, rounds, stream):
    case = CaseBuilder(name, seed)
    context = case.context(0, vrf=0x0E1, root_pe=0x0E2)
    case.main_context = context
    flows = [case.flow(context, case.chain(n)[0]) for n in (1, 2)]
    rpf = case.flow(context, case.chain(1)[0], upstream_pe=0x0E3)

    # rows go in table order, so a reload can stop after the contexts or after the (S,G) rows
    case.rows.sort(key=lambda row: row[0])
    case.snapshot()
    case.states.append(Tables())
    for table in (CONTEXT, SG):
        partial = case.states[-1].copy()
        for row in case.rows:
            if row[0] == table:
                partial.write(*row)
        case.states.append(partial)
    for _ in range(rounds):
        for number in range(stream):
            case.header(rpf if number % 7 == 3 else flows[number % 2])
        case.header(flows[0])
    probes = len(case.headers)
    for flow in flows + [rpf]:
        case.header(flow)
    contexts = sum(1 for row in case.rows if row[0] == CONTEXT)
    entries = sum(1 for row in case.rows if row[0] == SG)
    case.reload = [contexts, entries, probes, 3]
    return case


def case_core_reset():
    rounds, stream = 9, 40
    case = reset_case("core_reset", 6, rounds, stream)

    # the write that is pending at the reset, and the staging word written while it waits
    pending = case.context(0, vrf=0x0F1, root_pe=0x0F2, load=False)
    cleared = case.states[1].copy()
    cleared.write(CONTEXT, pending.way, pending.index(), pending.row())
    case.states.append(cleared)
    case.update(CONTEXT, pending.way, pending.index(), pending.row())
    probe = case.header(Flow(0, pending.tunnel_label, 0, case.bits(32), case.group_address()))
    changed_word = pending.row() ^ 0x0000FFFC
    case.params = [rounds, stream, probe, changed_word & 0xFFFFFFFF,
                   pack_row_cmd(CONTEXT, 2, pending.index()), len(case.states) - 1, 0, 0] + case.reload
    return case


def case_mgmt_reset():
    case = reset_case("mgmt_reset", 7, 1, 600)

    # misses that give each counter its own value
    misses = len(case.headers)
    for _ in range(5):
        case.header(case.unknown_flow(case.below(2)))
    for _ in range(3):
        case.header(Flow(0, case.main_context.tunnel_label, 0, case.bits(32), case.group_address()))
    case.params = [600, misses, len(case.headers) - misses, 0, 0, 0, 0, 0] + case.reload
    return case


def case_both_resets():
    rounds, stream = 3, 40
    case = reset_case("both_resets", 8, rounds, stream)
    case.params = [rounds, stream, 0, 0, 0, 0, 0, 0] + case.reload
    return case


def case_random_start():
    case = reset_case("random_start", 9, 1, 60)
    case.params = [60, 0, 0, 0, 0, 0, 0, 0] + case.reload
    return case


def case_read_reset_steps():
    case = CaseBuilder("read_reset_steps", 10)
    case.states.append(Tables())
    for _ in range(8):
        case.header(case.unknown_flow(case.below(2)))
    case.params = [8]
    return case


def case_write_reset_steps():
    case = CaseBuilder("write_reset_steps", 11)
    context = case.context(0, vrf=0x0B7, root_pe=0x0B8)
    node = case.free_node()
    tails = case.chain(1) + case.chain(1)

    # contents differ in every staging word, and each pointer word points elsewhere
    contents = [case.node(next_valid=1, next_address=tails[0]),
                case.node(next_valid=1, next_address=tails[1]),
                case.node(next_valid=0, next_address=tails[0] ^ 0x3FF)]
    for first in range(3):
        for second in range(first + 1, 3):
            for word in range(4):
                assert bits(contents[first], 32 * word + 31, 32 * word) != \
                    bits(contents[second], 32 * word + 31, 32 * word)
    case.load(OIF, node >> 8, node & 0xFF, contents[2])
    flow = case.flow(context, node)
    case.snapshot()
    for content in contents:
        case.update(OIF, node >> 8, node & 0xFF, content)
        case.tables.write(*case.updates[-1])
        case.snapshot()
    case.header(flow)
    case.params = [0]
    return case


CASES = [case_workload, case_long_lists, case_drops, case_backpressure, case_row_writes,
         case_core_reset, case_mgmt_reset, case_both_resets, case_random_start,
         case_read_reset_steps, case_write_reset_steps]


# SELF-CHECKS

def self_check():
    # hashes worked by hand
    assert context_index(0, 0, 0x12345) == 0x67
    assert context_index(1, 0xABCDE, 0xFFFFF) == 0x88
    assert sg_index(0xABC, 0x12345678, 0x9ABCDEF0) == 0xB6
    assert sg_index(0x001, 0, 0) == 0x01
    assert fold(0x1FF, 9) == 0xFE

    # all-ones node and header give an all-ones request
    tables = Tables()
    tables.write(CONTEXT, 2, context_index(0, 0, 0xFFFFF), pack_context_row(1, 0, 0xFFFFF, 0, 0xFFF, 0x3FF))
    index = sg_index(0xFFF, 0xFFFFFFFF, 0xFFFFFFFF)
    tables.write(SG, 7, index, (1 << 128) - 1)
    tables.write(OIF, 3, 0xFF, ((1 << 128) - 1) & ~(1 << 90))
    kind, requests = tables.outcome((1 << 256) - 1)
    assert kind == FORWARD and requests == [(1 << 128) - 1]

    # bank 4 of the context table and table 3 write nothing
    tables = Tables()
    tables.write(CONTEXT, 4, 0, 1)
    tables.write(3, 0, 0, 1)
    tables.write(OIF, 4, 0, 1)
    assert not tables.rows

    # pending ignores staging and command writes, and a write returns the old value
    registers = Registers()
    assert registers.write(0, 0x11) == 0
    registers.write(ROW_CMD, pack_row_cmd(CONTEXT, 1, 0x22))
    assert registers.write(0, 0x33) == 0x11
    assert registers.write(ROW_CMD, pack_row_cmd(SG, 2, 0x44)) == 0x122
    assert registers.write(0x3FF, 5) == 0
    assert registers.read(0) == 0x11 and registers.read(ROW_CMD) == 0x122
    assert registers.read(STATUS) == 0x3
    registers.finish_row_write(tables)
    assert tables.rows == {(CONTEXT, 1, 0x22): 0x11} and registers.read(STATUS) == 0x2

    # two-node list with first and last flags
    tables = Tables()
    tables.write(CONTEXT, 0, context_index(0, 0, 5), pack_context_row(1, 0, 5, 0, 7, 9))
    tables.write(SG, 0, sg_index(7, 1, 2), pack_sg_row(1, 7, 1, 2, 9, 0x123, 0))
    tables.write(OIF, 1, 0x23, pack_node([(1, 2)], 1, 0x300))
    tables.write(OIF, 3, 0x00, pack_node([(3, 4), (5, 6)], 0, 0))
    header = pack_header(pack_lse(5, 0, 1, 64), 0, 0xABCDE, 1, 2, 1500)
    kind, requests = tables.outcome(header)
    assert kind == FORWARD and len(requests) == 2
    assert requests[0] == 0xABCDE | (1500 << 20) | (0 << 36) | (2 << 38) | (1 << 54) | (1 << 126)
    assert requests[1] == (0xABCDE | (1500 << 20) | (1 << 36) | (4 << 38) | (3 << 54)
                           | (6 << 60) | (5 << 76) | (1 << 127))
    tables.write(SG, 0, sg_index(7, 1, 2), pack_sg_row(1, 7, 1, 2, 8, 0x123, 0))
    assert tables.outcome(header) == (RPF_FAIL, [])
    tables.write(SG, 0, sg_index(7, 1, 2), pack_sg_row(1, 7, 1, 2, 8, 0x123, 1))
    assert tables.outcome(header)[0] == FORWARD
    assert tables.outcome(header | (1 << 85))[0] == SG_MISS
    assert tables.outcome(header ^ (1 << 8))[0] == CONTEXT_MISS
    print("model self-checks passed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--write", metavar="DIR", help="write the bench cases into DIR")
    arguments = parser.parse_args()
    self_check()
    if arguments.write:
        os.makedirs(arguments.write, exist_ok=True)
        for make in CASES:
            case = make()
            path = os.path.join(arguments.write, case.name + ".hex")
            with open(path, "w") as handle:
                handle.write(case.image())
            print("wrote %s: %d rows, %d headers, %d states" %
                  (path, len(case.rows), len(case.headers), len(case.states)))


if __name__ == "__main__":
    sys.exit(main())
