#!/usr/bin/env python3
# =====================================================================
# hfe_model.py    Bit-exact reference model of the engine
# =====================================================================

import sys

# ---------------------------------------------------------------------
# Sizes and codes
# ---------------------------------------------------------------------

NX = 32
NY = 16
NZ = 16
WORD_MASK = 0xFFFFFFFF
FLIT_MASK = (1 << 256) - 1

GRID_FLITS = 1024
PACKETS = 64
PAYLOAD_FLITS = 1856
UNFOLD_FLITS = 1920
SLAB_FLITS = 32

IDLE = 0
FOLD = 1
SOLVE = 2
UNFOLD = 3

CMD_FOLD = 1
CMD_UNFOLD = 2
CMD_STOP = 3

ERR_MALFORMED = 1
ERR_DUPLICATE = 2
ERR_STALE = 4
ERR_SOLVER_WRITE = 8

TRACKER_ENTRIES = 128

# ---------------------------------------------------------------------
# Directions, regions and walks
# ---------------------------------------------------------------------


def offsets(code):
    return (code // 9 - 1, (code // 3) % 3 - 1, code % 3 - 1)


def valid_code(code):
    return 0 <= code <= 26 and code != 13


CODES = [code for code in range(27) if code != 13]


def axis_range(offset, size):
    if offset < 0:
        return (0, 4)
    if offset > 0:
        return (size - 4, 4)
    return (0, size)


def is_corner(code):
    dx, dy, dz = offsets(code)
    return dx != 0 and dy != 0 and dz != 0


def region(code):
    """Return (x0, Lx, y0, Ly, z0, Lz) of a direction's halo region."""
    dx, dy, dz = offsets(code)
    x0, lx = axis_range(dx, NX)
    y0, ly = axis_range(dy, NY)
    z0, lz = axis_range(dz, NZ)
    return (x0, lx, y0, ly, z0, lz)


def log2(value):
    return value.bit_length() - 1


def walk_length(code):
    x0, lx, y0, ly, z0, lz = region(code)
    if offsets(code)[2] == 0:
        return lx * ly * 2
    return lx * ly // 2


def slab_count(code):
    x0, lx, y0, ly, z0, lz = region(code)
    return max(1, lx * ly * lz // 256)


def packet_length(code):
    return min(SLAB_FLITS, walk_length(code))


class Flit:
    """One payload flit of a walk: its kind and the point of each value."""

    def __init__(self, face, x, y, zw_or_h):
        self.face = face
        self.x = x
        self.y = y
        if face:
            self.zw = zw_or_h
            self.points = [(x, y, 4 * self.zw + j) for j in range(4)]
            self.points += [(x, y + 1, 4 * self.zw + j) for j in range(4)]
            self.words = [(x, y, self.zw), (x, y + 1, self.zw)]
        else:
            self.h = zw_or_h
            self.points = [(x, y, 8 * self.h + i) for i in range(8)]
            self.words = [(x, y, 2 * self.h), (x, y, 2 * self.h + 1)]

    def solver_flits(self):
        """Solver flit indices touched and the lane of each value in them."""
        if not self.face:
            return [(solver_index(self.x, self.y, self.h), list(range(8)))]
        h = self.zw >> 1
        half = self.zw & 1
        lanes = [4 * half + j for j in range(4)]
        return [(solver_index(self.x, self.y, h), lanes),
                (solver_index(self.x, self.y + 1, h), lanes)]

    def block(self):
        return block_index(*self.points[0])


def walk_flit(code, g):
    x0, lx, y0, ly, z0, lz = region(code)
    dz = offsets(code)[2]
    if dz == 0:
        yi = g & (ly - 1)
        h = (g >> log2(ly)) & 1
        xi = g >> (log2(ly) + 1)
        return Flit(False, x0 + xi, y0 + yi, h)
    k = g & (ly // 2 - 1)
    xi = g >> (log2(ly) - 1)
    zw = 0 if dz < 0 else 3
    return Flit(True, x0 + xi, y0 + 2 * k, zw)


def walk(code):
    return [walk_flit(code, g) for g in range(walk_length(code))]


# ---------------------------------------------------------------------
# Packets
# ---------------------------------------------------------------------

class Packet:
    def __init__(self, number, code, slab):
        self.number = number
        self.code = code
        self.slab = slab
        self.length = packet_length(code)
        first = slab * SLAB_FLITS
        self.flits = [walk_flit(code, g) for g in range(first, first + self.length)]

    def header(self, seq):
        return self.code | (self.slab << 5) | ((seq & 0xFFFF) << 8)


def build_packets():
    packets = []
    for code in CODES:
        if not is_corner(code):
            for slab in range(slab_count(code)):
                packets.append(Packet(len(packets), code, slab))
    for code in CODES:
        if is_corner(code):
            packets.append(Packet(len(packets), code, 0))
    return packets


PACKET_LIST = build_packets()
PACKET_NUMBER = {(p.code, p.slab): p.number for p in PACKET_LIST}

# ---------------------------------------------------------------------
# Grid, bank map and blocks
# ---------------------------------------------------------------------


def point_index(x, y, z):
    return (x * NY + y) * NZ + z


def solver_index(x, y, h):
    return (x << 5) | (y << 1) | h


def solver_points(index):
    x = index >> 5
    y = (index >> 1) & 15
    h = index & 1
    return [(x, y, 8 * h + i) for i in range(8)]


def bank_of_word(x, y, zw):
    parity = (zw ^ y) & 1
    pair = ((x & 3) + (y & 3)) & 3
    address = (x << 3) | (((y >> 2) & 3) << 1) | (zw >> 1)
    return (pair << 1) | parity, address


def block_index(x, y, z, entries=TRACKER_ENTRIES):
    if entries == 64:
        return ((x >> 2) << 3) | ((y >> 2) << 1) | (z >> 3)
    if entries == 128:
        return ((x >> 2) << 4) | ((y >> 1) << 1) | (z >> 3)
    if entries == 256:
        return ((x >> 1) << 4) | ((y >> 1) << 1) | (z >> 3)
    raise ValueError("unsupported tracker size %d" % entries)


def expected_counts(entries=TRACKER_ENTRIES):
    counts = [0] * entries
    for packet in PACKET_LIST:
        for flit in packet.flits:
            counts[block_index(*flit.points[0], entries=entries)] += 1
    return counts


def expected_count_formula(block, entries=TRACKER_ENTRIES):
    """Count from the closed form Nx*Ny*(c + c/2) - c."""
    if entries == 64:
        bx, by, bw, bh = block >> 3, (block >> 1) & 3, 4, 4
    elif entries == 128:
        bx, by, bw, bh = block >> 4, (block >> 1) & 7, 4, 2
    else:
        bx, by, bw, bh = block >> 4, (block >> 1) & 7, 2, 2
    columns = bw * bh
    x_lo, y_lo = bx * bw, by * bh
    nx = 2 if (x_lo + bw <= 4 or x_lo >= NX - 4) else 1
    ny = 2 if (y_lo + bh <= 4 or y_lo >= NY - 4) else 1
    return nx * ny * (columns + columns // 2) - columns


EXPECTED = expected_counts()

# ---------------------------------------------------------------------
# Flit packing
# ---------------------------------------------------------------------


def pack(values):
    data = 0
    for i, value in enumerate(values):
        data |= (value & WORD_MASK) << (32 * i)
    return data


def unpack(data):
    return [(data >> (32 * i)) & WORD_MASK for i in range(8)]


# ---------------------------------------------------------------------
# Engine
# ---------------------------------------------------------------------

class Ingress:
    """Result of one flit at the parser, as the testbench needs it."""

    def __init__(self, header):
        self.header = header
        self.added = False
        self.dropped = False
        self.flit = None


class Engine:
    def __init__(self, entries=TRACKER_ENTRIES):
        self.entries = entries
        self.expected = expected_counts(entries)
        self.grid = [0] * (NX * NY * NZ)
        self.seq = 0
        self.phase = IDLE
        self.errors = 0
        self.fold_done = False
        self.unfold_done = False
        self.flits_added = 0
        self.flits_dropped = 0
        self.core_reset()

    # core reset: phase, tracker, packet map, errors and parser
    def core_reset(self):
        self.phase = IDLE
        self.errors = 0
        self.taken = set()
        self.counts = [0] * self.entries
        self.reported = []
        self.expect_header = True
        self.packet = None
        self.index = 0
        self.dropping = False

    # commands
    def command(self, cmd):
        if cmd == CMD_FOLD and self.phase == IDLE:
            self.taken = set()
            self.counts = [0] * self.entries
            self.reported = []
            self.flits_added = 0
            self.flits_dropped = 0
            self.phase = FOLD
            return True
        if cmd == CMD_UNFOLD and self.phase == SOLVE:
            self.phase = UNFOLD
            return True
        if cmd == CMD_STOP:
            self.phase = IDLE
            return True
        return False

    # solver port
    def solver_write(self, index, data):
        if self.phase == FOLD:
            self.errors |= ERR_SOLVER_WRITE
            return
        for point, value in zip(solver_points(index), unpack(data)):
            self.grid[point_index(*point)] = value

    def solver_read(self, index):
        return pack([self.grid[point_index(*p)] for p in solver_points(index)])

    def read_grid(self):
        return [self.solver_read(a) for a in range(GRID_FLITS)]

    def write_grid(self, flits):
        for index, data in enumerate(flits):
            self.solver_write(index, data)

    # ingress parser
    def ingress(self, data, last):
        if self.expect_header:
            return self._header(data, last)
        return self._payload(data, last)

    def _drop(self, result):
        result.dropped = True
        self.flits_dropped += 1

    def _header(self, data, last):
        result = Ingress(True)
        code = data & 0x1F
        slab = (data >> 5) & 7
        seq = (data >> 8) & 0xFFFF
        if last:
            self.errors |= ERR_MALFORMED
            self._drop(result)
            return result
        error = 0
        if not valid_code(code) or slab >= slab_count(code):
            error = ERR_MALFORMED
        elif seq != self.seq:
            error = ERR_STALE
        elif PACKET_NUMBER[(code, slab)] in self.taken:
            error = ERR_DUPLICATE
        self.expect_header = False
        self.index = 0
        if error:
            self.errors |= error
            self.dropping = True
            self.packet = None
            self._drop(result)
            return result
        self.dropping = False
        self.packet = PACKET_LIST[PACKET_NUMBER[(code, slab)]]
        self.taken.add(self.packet.number)
        return result

    def _payload(self, data, last):
        result = Ingress(False)
        if self.dropping:
            self._drop(result)
        elif self.index >= self.packet.length:
            self.errors |= ERR_MALFORMED
            self._drop(result)
        else:
            flit = self.packet.flits[self.index]
            result.flit = flit
            result.added = True
            self._add(flit, data)
        self.index += 1
        if last:
            if not self.dropping and self.index < self.packet.length:
                self.errors |= ERR_MALFORMED
            self.expect_header = True
        return result

    def _add(self, flit, data):
        for point, value in zip(flit.points, unpack(data)):
            slot = point_index(*point)
            self.grid[slot] = (self.grid[slot] + value) & WORD_MASK
        self.flits_added += 1
        block = block_index(*flit.points[0], entries=self.entries)
        self.counts[block] += 1
        if self.counts[block] == self.expected[block]:
            self.reported.append(block)
            if len(self.reported) == self.entries and self.phase == FOLD:
                self.phase = SOLVE
                self.fold_done = True

    # unfold walk
    def unfold(self):
        stream = []
        for packet in PACKET_LIST:
            stream.append((packet.header(self.seq), False))
            for n, flit in enumerate(packet.flits):
                values = [self.grid[point_index(*p)] for p in flit.points]
                stream.append((pack(values), n == packet.length - 1))
        if self.phase == UNFOLD:
            self.phase = IDLE
            self.unfold_done = True
        return stream

    def flits_register(self):
        return ((self.flits_dropped & 0xFFFF) << 16) | (self.flits_added & 0xFFFF)


# ---------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------

def selftest():
    failures = []

    def check(condition, text):
        print("%-62s %s" % (text, "ok" if condition else "FAILED"))
        if not condition:
            failures.append(text)

    check(len(CODES) == 26 and 13 not in CODES, "26 direction codes without 13")
    check(len(PACKET_LIST) == PACKETS, "64 packets")
    payload = sum(p.length for p in PACKET_LIST)
    check(payload == PAYLOAD_FLITS, "1,856 payload flits (got %d)" % payload)
    check(payload * 8 == 14848, "14,848 points moved")
    check(sum(8 for p in PACKET_LIST if is_corner(p.code)) == 64,
          "eight corner packets of 8 flits")
    check(all(not is_corner(p.code) for p in PACKET_LIST[:56])
          and all(is_corner(p.code) for p in PACKET_LIST[56:]),
          "corner packets numbered last")
    check(all(walk_length(c) == slab_count(c) * packet_length(c) for c in CODES),
          "every walk splits into whole slabs")

    # walk covers each region exactly once
    exact = True
    for code in CODES:
        x0, lx, y0, ly, z0, lz = region(code)
        seen = [p for f in walk(code) for p in f.points]
        want = {(x, y, z) for x in range(x0, x0 + lx)
                for y in range(y0, y0 + ly) for z in range(z0, z0 + lz)}
        exact &= len(seen) == len(want) and set(seen) == want
    check(exact, "every walk covers its region once")

    # bank map
    places = {}
    for x in range(NX):
        for y in range(NY):
            for zw in range(4):
                places.setdefault(bank_of_word(x, y, zw), []).append((x, y, zw))
    check(len(places) == 2048 and all(len(v) == 1 for v in places.values()),
          "every grid word in exactly one bank and address")
    check(all(0 <= b < 8 and 0 <= a < 256 for b, a in places),
          "banks 0 to 7, addresses 0 to 255")

    two_banks = True
    run_one_pair = True
    consecutive = True
    for packet in PACKET_LIST:
        sets = []
        for flit in packet.flits:
            banks = [bank_of_word(*w)[0] for w in flit.words]
            two_banks &= (banks[0] ^ banks[1]) & 1 == 1
            if not flit.face:
                run_one_pair &= banks[0] >> 1 == banks[1] >> 1
            sets.append(set(banks))
        consecutive &= all(not (a & b) for a, b in zip(sets, sets[1:]))
    check(two_banks, "both words of a flit in banks of opposite parity")
    check(run_one_pair, "both words of a z-run flit in one bank pair")
    check(consecutive, "consecutive flits of a packet in different banks")

    # tracker
    counts = expected_counts()
    check(sum(counts) == PAYLOAD_FLITS, "expected counts sum to 1,856")
    check(max(counts) == 40, "largest expected count is 40 (got %d)" % max(counts))
    check(min(counts) > 0, "every block expects at least one flit")
    check(all(counts[b] == expected_count_formula(b) for b in range(TRACKER_ENTRIES)),
          "expected counts match Nx*Ny*(c + c/2) - c")
    for entries in (64, 256):
        other = expected_counts(entries)
        check(sum(other) == PAYLOAD_FLITS
              and all(other[b] == expected_count_formula(b, entries) for b in range(entries)),
              "expected counts at %d entries" % entries)

    # fold of every packet and the unfold stream
    engine = Engine()
    engine.seq = 0x1234
    charge = [pack([(a * 8 + i) * 0x01010101 for i in range(8)]) for a in range(GRID_FLITS)]
    engine.write_grid(charge)
    check(engine.read_grid() == charge, "solver writes read back")
    engine.command(CMD_FOLD)
    state = 0x9E3779B9
    total = [0] * (NX * NY * NZ)
    for packet in PACKET_LIST:
        engine.ingress(packet.header(engine.seq) | (0xABCD << 40), False)
        for n, flit in enumerate(packet.flits):
            values = []
            for i in range(8):
                state = (state * 1103515245 + 12345) & WORD_MASK
                values.append(state)
                total[point_index(*flit.points[i])] += state
            engine.ingress(pack(values), n == packet.length - 1)
    check(engine.phase == SOLVE and engine.fold_done, "fold of 64 packets reaches SOLVE")
    check(len(engine.reported) == TRACKER_ENTRIES
          and len(set(engine.reported)) == TRACKER_ENTRIES,
          "each block reported once")
    check(engine.errors == 0 and engine.flits_register() == PAYLOAD_FLITS,
          "no error, FLITS = 1,856 added")
    ok = True
    for a in range(GRID_FLITS):
        got = unpack(engine.solver_read(a))
        for i, p in enumerate(solver_points(a)):
            ok &= got[i] == (unpack(charge[a])[i] + total[point_index(*p)]) & WORD_MASK
    check(ok, "grid equals charge plus every payload value, mod 2^32")
    engine.command(CMD_UNFOLD)
    stream = engine.unfold()
    check(len(stream) == UNFOLD_FLITS, "unfold sends 1,920 flits")
    check(sum(1 for d, last in stream if last) == PACKETS, "64 last flits on egress")
    check(engine.phase == IDLE and engine.unfold_done, "unfold returns to IDLE")
    headers = [stream[0][0]]
    position = 0
    for packet in PACKET_LIST[:-1]:
        position += packet.length + 1
        headers.append(stream[position][0])
    check(all(h == p.header(0x1234) for h, p in zip(headers, PACKET_LIST)),
          "egress headers in packet number order")

    # ingress checks
    engine = Engine()
    engine.seq = 7
    engine.command(CMD_FOLD)
    packet = PACKET_LIST[3]
    engine.ingress(packet.header(7), True)
    check(engine.errors == ERR_MALFORMED and engine.flits_dropped == 1,
          "header with last high is dropped")
    engine.errors = 0
    engine.ingress(13, False)
    engine.ingress(0, True)
    check(engine.errors == ERR_MALFORMED and engine.flits_dropped == 3, "code 13 dropped")
    engine.errors = 0
    engine.ingress(0 | (1 << 5), False)
    engine.ingress(0, True)
    check(engine.errors == ERR_MALFORMED, "corner slab 1 dropped")
    engine.errors = 0
    engine.ingress(packet.header(8), False)
    engine.ingress(0, True)
    check(engine.errors == ERR_STALE and 3 not in engine.taken, "stale packet dropped")
    engine.errors = 0
    engine.ingress(packet.header(7), False)
    engine.ingress(1, False)
    engine.ingress(1, True)
    check(engine.errors == ERR_MALFORMED and engine.flits_added == 2
          and 3 in engine.taken, "short packet keeps its flits and number")
    engine.errors = 0
    engine.ingress(packet.header(7), False)
    engine.ingress(1, True)
    check(engine.errors == ERR_DUPLICATE and engine.flits_added == 2, "duplicate dropped")
    engine.errors = 0
    packet = PACKET_LIST[4]
    engine.ingress(packet.header(7), False)
    for n in range(packet.length + 3):
        engine.ingress(1, n == packet.length + 2)
    check(engine.errors == ERR_MALFORMED and engine.flits_added == 2 + packet.length,
          "long packet keeps its length")
    engine.solver_write(0, 5)
    check(engine.errors & ERR_SOLVER_WRITE and engine.solver_read(0) != 5,
          "solver write in FOLD ignored")

    if failures:
        print("SELFTEST FAIL: %d checks" % len(failures))
        return 1
    print("SELFTEST PASS")
    return 0


if __name__ == "__main__":
    if sys.argv[1:] == ["--selftest"]:
        sys.exit(selftest())
    print("usage: hfe_model.py --selftest", file=sys.stderr)
    sys.exit(2)
