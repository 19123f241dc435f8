from collections import Counter, deque, namedtuple

SLICES = 4
SETS = 64
WAYS = 2
LANES = 16
PSUM_W = 24
ACC_W = 32
ACC_MAX = (1 << (ACC_W - 1)) - 1
ACC_MIN = -(1 << (ACC_W - 1))
MASK32 = 0xFFFF_FFFF
PADDING_KEY = 0xFFFF_FFFF
LINE_BYTES = 64
ADDRESS_W = 40

ID_VALUE = 0x5343_5701

ID = 0x00
STATUS = 0x04
TILE_BASE_LO = 0x08
TILE_BASE_HI = 0x0C
TILE_ORIGIN = 0x10
Y_STRIDE = 0x14
Z_STRIDE = 0x18
CONTRIB_COUNT = 0x20
SPILL_COUNT = 0x24
LINE_COUNT = 0x28

TILE_REGISTER_MASKS = {
    TILE_BASE_LO: 0xFFFF_FFC0,
    TILE_BASE_HI: 0x0000_00FF,
    TILE_ORIGIN: 0xFFFF_FFFF,
    Y_STRIDE: 0xFFFF_FFC0,
    Z_STRIDE: 0xFFFF_FFC0,
}

STATUS_AXI_ERROR = 1 << 0
STATUS_TILE_ACTIVE = 1 << 1

BRESP_SLVERR = 2
BRESP_DECERR = 3

# one AXI line write: 40-bit byte address, sixteen signed lanes, awuser
AxiWrite = namedtuple("AxiWrite", "address lanes user")


class BusError(Exception):
    pass


# hash and fields

def hash_key(key):
    return (key ^ (key >> 10) ^ (key >> 20)) & MASK32


def unhash_key(hashed):
    return (hashed ^ (hashed >> 10) ^ (hashed >> 30)) & MASK32


def slot_of(key):
    hashed = hash_key(key)
    return hashed & 0x3, (hashed >> 2) & 0x3F, hashed >> 8


def key_of_slot(slice_index, set_index, tag):
    return unhash_key((tag << 8) | (set_index << 2) | slice_index)


def key_fields(key):
    return key & 0xFFF, (key >> 12) & 0xFFF, key >> 24


# lane arithmetic

def sign_extend(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def saturate(value):
    return max(ACC_MIN, min(ACC_MAX, value))


def accumulate(lanes, psums):
    return tuple(saturate(old + sign_extend(p, PSUM_W)) for old, p in zip(lanes, psums))


def pack(lanes, width):
    word = 0
    for index, lane in enumerate(lanes):
        word |= (lane & ((1 << width) - 1)) << (width * index)
    return word


def unpack(word, width, count=LANES):
    return tuple(sign_extend(word >> (width * index), width) for index in range(count))


# workload generator

class Lcg:
    def __init__(self, seed=1):
        self.state = seed & MASK32

    def draw(self):
        self.state = (1664525 * self.state + 1013904223) & MASK32
        return self.state


def workload_keys(lcg, count=256):
    keys = []
    seen = set()
    per_set = Counter()
    while len(keys) < count:
        key = lcg.draw()
        slice_index, set_index, _ = slot_of(key)
        if key == PADDING_KEY or key in seen or per_set[slice_index, set_index] == WAYS:
            continue
        keys.append(key)
        seen.add(key)
        per_set[slice_index, set_index] += 1
    return keys


def workload(seed=1, contribution_count=2048):
    lcg = Lcg(seed)
    keys = workload_keys(lcg, 256)
    contributions = []
    for _ in range(contribution_count):
        key = keys[lcg.draw() >> 24]
        psums = tuple(sign_extend(lcg.draw() >> 8, PSUM_W) for _ in range(LANES))
        contributions.append((key, psums))
    return keys, contributions


def paired_offers(contributions):
    # contribution i is offered on port i % 2 from cycle i // 2 on
    pairs = []
    for index in range(0, len(contributions), 2):
        second = contributions[index + 1] if index + 1 < len(contributions) else None
        pairs.append((contributions[index], second))
    return pairs


# router send order

# one contribution sent by the router: cycle sent, port, cycle accepted at the port
Sent = namedtuple("Sent", "cycle port accepted contribution")


def route(offers, skid_depth=2):
    # offers[t] holds what each port offers from cycle t on, queued behind that
    # port's earlier offers. every slice is taken to have a credit: once a slice
    # stalls long enough to run out, the interleaving of the two ports towards it
    # depends on the length of the stall, and this order no longer holds.
    offers = list(offers)
    waiting = (deque(), deque())
    skids = (deque(), deque())
    ready = [True, True]
    sent = []
    cycle = 0
    while cycle < len(offers) or any(waiting) or any(skids):
        if cycle < len(offers):
            for port, contribution in enumerate(offers[cycle]):
                if contribution is not None:
                    waiting[port].append(contribution)

        heads = [skid[0][1] if skid else None for skid in skids]
        if heads[0] is not None:
            sent.append(Sent(cycle, 0, *skids[0].popleft()))
        if heads[1] is not None:
            if heads[0] is None or slot_of(heads[0][0])[0] != slot_of(heads[1][0])[0]:
                sent.append(Sent(cycle, 1, *skids[1].popleft()))

        # ready is a register, high while the skid buffer has room
        for port in (0, 1):
            if ready[port] and waiting[port]:
                skids[port].append((cycle, waiting[port].popleft()))
            ready[port] = len(skids[port]) < skid_depth
        cycle += 1
    return sent


def send_order(offers):
    return [(item.port, item.contribution) for item in route(offers)]


def sustained_rate(sent):
    # from the first acceptance to the cycle in which either port takes its last
    first = min(item.accepted for item in sent)
    last = min(max(item.accepted for item in sent if item.port == port) for port in (0, 1))
    count = sum(1 for item in sent if first <= item.accepted <= last)
    return count, last - first + 1


# block

class ScwModel:
    def __init__(self):
        self.reset()

    def reset(self):
        self.tags = [[[None] * WAYS for _ in range(SETS)] for _ in range(SLICES)]
        self.lines = {}
        self.pending = dict.fromkeys(TILE_REGISTER_MASKS, 0)
        self.active = dict(self.pending)
        self.tile_active = False
        self.axi_error = False
        self.contrib_count = 0
        self.spill_count = 0
        self.line_count = 0

    # registers

    def write_register(self, offset, value):
        if offset in TILE_REGISTER_MASKS:
            self.pending[offset] = value & TILE_REGISTER_MASKS[offset]
        elif offset == STATUS:
            if value & STATUS_AXI_ERROR:
                self.axi_error = False
        elif offset not in (ID, CONTRIB_COUNT, SPILL_COUNT, LINE_COUNT):
            raise BusError(f"no register at 0x{offset:02x}")

    def read_register(self, offset):
        if offset in TILE_REGISTER_MASKS:
            return self.pending[offset]
        values = {
            ID: ID_VALUE,
            STATUS: (STATUS_AXI_ERROR if self.axi_error else 0)
            | (STATUS_TILE_ACTIVE if self.tile_active else 0),
            CONTRIB_COUNT: self.contrib_count,
            SPILL_COUNT: self.spill_count,
            LINE_COUNT: self.line_count,
        }
        if offset not in values:
            raise BusError(f"no register at 0x{offset:02x}")
        return values[offset]

    # dense address

    def dense_address(self, key, registers=None):
        registers = registers or self.active
        base = (registers[TILE_BASE_HI] << 26) | (registers[TILE_BASE_LO] >> 6)
        x0, y0, z0 = key_fields(registers[TILE_ORIGIN])
        x, y, z = key_fields(key)
        line = (base
                + ((x - x0) & 0xFFF)
                + ((y - y0) & 0xFFF) * (registers[Y_STRIDE] >> 6)
                + ((z - z0) & 0xFF) * (registers[Z_STRIDE] >> 6))
        return (line % (1 << (ADDRESS_W - 6))) << 6

    def tile_region(self, registers=None):
        # base and size in bytes, which can wrap past the top of the address space
        registers = registers or self.active
        lines = (1 + 0xFFF
                 + 0xFFF * (registers[Y_STRIDE] >> 6)
                 + 0xFF * (registers[Z_STRIDE] >> 6))
        size = min(lines, 1 << (ADDRESS_W - 6)) * LINE_BYTES
        return (registers[TILE_BASE_HI] << 32) | registers[TILE_BASE_LO], size

    # traffic

    def start_tile(self):
        if not self.tile_active:
            self.active = dict(self.pending)
            self.tile_active = True

    def contribute(self, key, psums):
        self.start_tile()
        self.contrib_count = (self.contrib_count + 1) & MASK32
        slice_index, set_index, tag = slot_of(key)
        ways = self.tags[slice_index][set_index]

        if tag in ways:
            way = ways.index(tag)
        elif None in ways:
            way = ways.index(None)
            ways[way] = tag
            self.lines[slice_index, set_index, way] = (0,) * LANES
        else:
            self.spill_count = (self.spill_count + 1) & MASK32
            spill = tuple(sign_extend(p, PSUM_W) for p in psums)
            return [AxiWrite(self.dense_address(key), spill, 1)]

        slot = slice_index, set_index, way
        self.lines[slot] = accumulate(self.lines[slot], psums)
        return []

    def tile_done(self):
        self.start_tile()
        writes = []
        for slice_index in range(SLICES):
            for set_index in range(SETS):
                ways = self.tags[slice_index][set_index]
                for way in range(WAYS):
                    if ways[way] is None:
                        continue
                    key = key_of_slot(slice_index, set_index, ways[way])
                    lanes = self.lines.pop((slice_index, set_index, way))
                    writes.append(AxiWrite(self.dense_address(key), lanes, 0))
                    ways[way] = None
        self.line_count = (self.line_count + len(writes)) & MASK32
        self.tile_active = False
        self.active = dict(self.pending)
        return writes

    def write_response(self, bresp):
        if bresp in (BRESP_SLVERR, BRESP_DECERR):
            self.axi_error = True

    def run(self, contributions):
        writes = []
        for key, psums in contributions:
            writes += self.contribute(key, psums)
        return writes + self.tile_done()


# receiver memory

def in_region(address, base, size):
    return (address - base) % (1 << ADDRESS_W) < size


def stale_line(address):
    return tuple(sign_extend((address >> 6) * 0x9E37_79B9 + lane * 0x85EB_CA6B, ACC_W)
                 for lane in range(LANES))


class Memory:
    # an address outside every cleared region reads stale data until written
    def __init__(self, stale=None):
        self.stale = stale or stale_line
        self.lines = {}
        self.cleared = []

    def clear(self, base, size):
        self.cleared.append((base, size))
        self.lines = {a: v for a, v in self.lines.items() if not in_region(a, base, size)}

    def read(self, address):
        if address in self.lines:
            return self.lines[address]
        if any(in_region(address, base, size) for base, size in self.cleared):
            return (0,) * LANES
        return self.stale(address)

    def write(self, write):
        if write.user:
            old = self.read(write.address)
            self.lines[write.address] = tuple(saturate(a + b) for a, b in zip(old, write.lanes))
        else:
            self.lines[write.address] = tuple(write.lanes)
