"""Reference model of the Mollendo-ZROP depth unit, as seen at its ports.

Caching inside the unit only changes timing, so we keep one live copy of each
tile pair's depth from its first touch to the next flush or core reset, and
work out the L2 contents that a flush must leave behind.
"""

from dataclasses import dataclass, field

MASK24 = (1 << 24) - 1
MASK256 = (1 << 256) - 1
TP_ADDR_BITS = 22
RAW_WORDS = 12
ROWS = 16


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def compare(zfunc, new, stored):
    return (
        False,
        new < stored,
        new == stored,
        new <= stored,
        new > stored,
        new != stored,
        new >= stored,
        True,
    )[zfunc]


def plane_depth(base, gx, gy, x, y):
    return (base + x * gx + y * gy) & MASK24


def sample_xy(quad, sample):
    return 2 * (quad & 3) + (sample & 1), 2 * (quad >> 2) + (sample >> 1)


# Quad-pair and result words

@dataclass
class QuadPair:
    tag: int
    tp_addr: int
    quad: int
    cover: tuple
    base: tuple
    gx: tuple
    gy: tuple

    def depth(self, view, sample):
        x, y = sample_xy(self.quad, sample)
        return plane_depth(self.base[view], self.gx[view], self.gy[view], x, y)

    def pack(self):
        word = self.tag & 0x3FF
        word |= (self.tp_addr & 0x3FFFFF) << 10
        word |= (self.quad & 0xF) << 32
        word |= (self.cover[0] & 0xF) << 36
        word |= (self.cover[1] & 0xF) << 40
        word |= (self.base[0] & MASK24) << 44
        word |= (self.gx[0] & 0x1FFFF) << 68
        word |= (self.gy[0] & 0x1FFFF) << 85
        word |= (self.base[1] & MASK24) << 102
        word |= (self.gx[1] & 0x1FFFF) << 126
        word |= (self.gy[1] & 0x1FFFF) << 143
        return word

    @classmethod
    def unpack(cls, word):
        def bits(low, width):
            return (word >> low) & ((1 << width) - 1)

        return cls(
            tag=bits(0, 10),
            tp_addr=bits(10, 22),
            quad=bits(32, 4),
            cover=(bits(36, 4), bits(40, 4)),
            base=(bits(44, 24), bits(102, 24)),
            gx=(signed(bits(68, 17), 17), signed(bits(126, 17), 17)),
            gy=(signed(bits(85, 17), 17), signed(bits(143, 17), 17)),
        )


@dataclass
class Result:
    pass0: int
    pass1: int
    tag: int

    def pack(self):
        return (self.pass0 & 0xF) | (self.pass1 & 0xF) << 4 | (self.tag & 0x3FF) << 8


# Metadata entry

MODE_PLANE = 0
MODE_OFFSET = 1
MODE_RAW = 2
MODE_CLEAR = 3


@dataclass
class Metadata:
    mode0: int = MODE_PLANE
    mode1: int = MODE_PLANE
    mbase0: int = 0
    mgx0: int = 0
    mgy0: int = 0
    mbase1: int = 0
    mgx1: int = 0
    mgy1: int = 0
    mtag: int = 0

    def pack(self):
        word = self.mode0 & 3
        word |= (self.mode1 & 3) << 2
        word |= (self.mbase0 & MASK24) << 4
        word |= (self.mgx0 & 0xFFFF) << 28
        word |= (self.mgy0 & 0xFFFF) << 44
        word |= (self.mbase1 & MASK24) << 60
        word |= (self.mgx1 & 0xFFFF) << 84
        word |= (self.mgy1 & 0xFFFF) << 100
        word |= (self.mtag & 0xFFF) << 116
        return word

    @classmethod
    def unpack(cls, word):
        def bits(low, width):
            return (word >> low) & ((1 << width) - 1)

        return cls(
            mode0=bits(0, 2),
            mode1=bits(2, 2),
            mbase0=bits(4, 24),
            mgx0=signed(bits(28, 16), 16),
            mgy0=signed(bits(44, 16), 16),
            mbase1=bits(60, 24),
            mgx1=signed(bits(84, 16), 16),
            mgy1=signed(bits(100, 16), 16),
            mtag=bits(116, 12),
        )

    def raw(self):
        return self.mode0 == MODE_RAW or self.mode1 == MODE_RAW


# Tile-pair depth, indexed [view][8*y + x]

@dataclass
class Tile:
    depth: list
    dirty: bool = False
    raw_written: bool = False

    def rows(self):
        rows = []
        for row in range(ROWS):
            value = 0
            for view in range(2):
                for sample in range(4):
                    x, y = sample_xy(row, sample)
                    value |= self.depth[view][8 * y + x] << (24 * (4 * view + sample))
            rows.append(value)
        return rows

    def raw_words(self):
        record = 0
        for row, value in enumerate(self.rows()):
            record |= value << (192 * row)
        return [(record >> (256 * j)) & MASK256 for j in range(RAW_WORDS)]


def depth_from_raw(words):
    record = 0
    for j, word in enumerate(words):
        record |= (word & MASK256) << (256 * j)
    depth = [[0] * 64, [0] * 64]
    for row in range(ROWS):
        value = record >> (192 * row)
        for view in range(2):
            for sample in range(4):
                x, y = sample_xy(row, sample)
                depth[view][8 * y + x] = (value >> (24 * (4 * view + sample))) & MASK24
    return depth


def plane_samples(base, gx, gy):
    return [plane_depth(base, gx, gy, x, y) for y in range(8) for x in range(8)]


def fit_plane(samples):
    base = samples[0]
    gx = signed(samples[1] - base, 24)
    gy = signed(samples[8] - base, 24)
    if not (fits(gx, 16) and fits(gy, 16)):
        return None
    if plane_samples(base, gx, gy) != samples:
        return None
    return base, gx, gy


def compress(depth, tp_addr):
    meta = Metadata(mtag=(tp_addr >> 10) & 0xFFF)

    # view 0
    plane0 = fit_plane(depth[0])
    if plane0:
        meta.mode0 = MODE_PLANE
        meta.mbase0, meta.mgx0, meta.mgy0 = plane0
    else:
        meta.mode0 = MODE_RAW

    # view 1, offset first
    if plane0:
        offsets = {(one - zero) & MASK24 for zero, one in zip(depth[0], depth[1])}
        if len(offsets) == 1:
            offset = signed(offsets.pop(), 24)
            if fits(offset, 14):
                meta.mode1 = MODE_OFFSET
                meta.mbase1 = offset & 0x3FFF
                return meta
    plane1 = fit_plane(depth[1])
    if plane1:
        meta.mode1 = MODE_PLANE
        meta.mbase1, meta.mgx1, meta.mgy1 = plane1
    else:
        meta.mode1 = MODE_RAW
    return meta


class ModelError(Exception):
    pass


@dataclass
class Config:
    zfunc: int = 3
    zwrite: int = 1
    clear_depth: int = MASK24
    md_base: int = 0x1000
    raw_base: int = 0x2000

    def zcfg(self):
        return (self.zfunc & 7) | (self.zwrite & 1) << 4


@dataclass
class FlushImage:
    writes: dict
    free: set


class Slots:
    """The 16 tile-pair slots of one slice and its victim pointer.

    A miss takes the lowest empty slot and leaves the pointer alone. With no
    empty slot it takes the pointer's slot and moves the pointer on by one.
    """

    COUNT = 16

    def __init__(self):
        self.held = [None] * self.COUNT
        self.pointer = 0

    def touch(self, tp_addr):
        if tp_addr in self.held:
            return False
        if None in self.held:
            slot = self.held.index(None)
        else:
            slot = self.pointer
            self.pointer = (self.pointer + 1) % self.COUNT
        self.held[slot] = tp_addr
        return True

    def drop_all(self):
        self.held = [None] * self.COUNT


class Model:
    """Four slices, the metadata store and L2, at quad-pair granularity."""

    def __init__(self, config=None, early_flush=False):
        self.config = config or Config()
        self.early_flush = early_flush
        self.l2 = {}
        self.unknown = set()
        self.unreported = set()
        self.live = {}
        self.owner = {}
        self.slots = [Slots() for _ in range(4)]
        self.raw_reads = 0

    # addresses

    def md_addr(self, tp_addr):
        return self.config.md_base + tp_addr

    def raw_addrs(self, tp_addr):
        start = self.config.raw_base + RAW_WORDS * tp_addr
        return list(range(start, start + RAW_WORDS))

    def read_word(self, addr):
        if addr in self.unknown or addr not in self.l2:
            raise ModelError(f"L2 word 0x{addr:x} is read but its value is not known")
        return self.l2[addr]

    # configuration and software access

    def configure(self, **changes):
        for name in ("clear_depth", "md_base", "raw_base"):
            if name in changes and changes[name] != getattr(self.config, name) and self.live:
                raise ModelError(f"{name} changes while tile pairs are held")
        for name, value in changes.items():
            setattr(self.config, name, value)

    def software_write(self, addr, value):
        self.l2[addr] = value & MASK256
        self.unknown.discard(addr)
        self.unreported.discard(addr)

    # tile-pair state

    def decode(self, tp_addr):
        meta = Metadata.unpack(self.read_word(self.md_addr(tp_addr)) & ((1 << 128) - 1))
        raw = None
        if meta.raw():
            raw = depth_from_raw([self.read_word(a) for a in self.raw_addrs(tp_addr)])
        depth = [None, None]

        if meta.mode0 in (MODE_PLANE, MODE_OFFSET):
            depth[0] = plane_samples(meta.mbase0, meta.mgx0, meta.mgy0)
        elif meta.mode0 == MODE_RAW:
            depth[0] = raw[0]
        else:
            depth[0] = [self.config.clear_depth] * 64

        if meta.mode1 == MODE_PLANE:
            depth[1] = plane_samples(meta.mbase1, meta.mgx1, meta.mgy1)
        elif meta.mode1 == MODE_OFFSET:
            if meta.mode0 not in (MODE_PLANE, MODE_OFFSET):
                raise ModelError(f"tile pair 0x{tp_addr:x} has an offset view 1 without a view 0 plane")
            offset = signed(meta.mbase1, 14)
            depth[1] = [(z + offset) & MASK24 for z in depth[0]]
        elif meta.mode1 == MODE_RAW:
            depth[1] = raw[1]
        else:
            depth[1] = [self.config.clear_depth] * 64
        return depth

    def tile(self, tp_addr):
        if tp_addr not in self.live:
            self.live[tp_addr] = Tile(self.decode(tp_addr))
        return self.live[tp_addr]

    def peek(self, tp_addr):
        """Current depth without touching the tile pair."""
        if tp_addr in self.live:
            return self.live[tp_addr].depth
        return self.decode(tp_addr)

    # L2 reads of raw records

    def count_fill(self, tp_addr):
        # A tile pair written since it was first touched has been evicted in
        # its compressed form, otherwise L2 still holds the entry software wrote.
        tile = self.live.get(tp_addr)
        if tile is not None and tile.dirty:
            raw = compress(tile.depth, tp_addr).raw()
        else:
            raw = Metadata.unpack(self.read_word(self.md_addr(tp_addr)) & ((1 << 128) - 1)).raw()
        if raw:
            self.raw_reads += RAW_WORDS

    # depth test

    def quad_pair(self, slice_index, qp):
        owner = self.owner.setdefault(qp.tp_addr, slice_index)
        if owner != slice_index:
            raise ModelError(f"tile pair 0x{qp.tp_addr:x} sent to slice {slice_index} and slice {owner}")

        if self.slots[slice_index].touch(qp.tp_addr):
            self.count_fill(qp.tp_addr)

        tile = self.tile(qp.tp_addr)
        passed = [0, 0]
        for view in range(2):
            for sample in range(4):
                if not (qp.cover[view] >> sample) & 1:
                    continue
                x, y = sample_xy(qp.quad, sample)
                if compare(self.config.zfunc, qp.depth(view, sample), tile.depth[view][8 * y + x]):
                    passed[view] |= 1 << sample

        if self.config.zwrite and (passed[0] or passed[1]):
            changed = not tile.dirty
            for view in range(2):
                for sample in range(4):
                    if (passed[view] >> sample) & 1:
                        x, y = sample_xy(qp.quad, sample)
                        new = qp.depth(view, sample)
                        changed |= tile.depth[view][8 * y + x] != new
                        tile.depth[view][8 * y + x] = new
            tile.dirty = True

            # A slice may evict the tile pair after any quad-pair, so a raw
            # record written at some earlier state can outlive a later plane.
            if changed and not tile.raw_written:
                tile.raw_written = compress(tile.depth, qp.tp_addr).raw()

        return Result(passed[0], passed[1], qp.tag)

    # flush and reset

    def flush(self):
        # A slice that never held more than its 16 slots evicted nothing, so
        # only the flush itself writes, unless the bench also flushes early.
        held = [0] * 4
        for tp_addr in self.live:
            held[self.owner[tp_addr]] += 1

        writes = {}
        free = set()
        for tp_addr, tile in sorted(self.live.items()):
            if not tile.dirty:
                continue
            meta = compress(tile.depth, tp_addr)
            writes[self.md_addr(tp_addr)] = meta.pack()
            if meta.raw():
                writes.update(zip(self.raw_addrs(tp_addr), tile.raw_words()))
            elif tile.raw_written and (self.early_flush or held[self.owner[tp_addr]] > 16):
                free.update(self.raw_addrs(tp_addr))
        free = (free | self.unreported) - set(writes)
        for addr, value in writes.items():
            self.l2[addr] = value
        self.unknown -= set(writes)
        self.unknown |= free
        self.unreported.clear()
        self.live.clear()
        for slots in self.slots:
            slots.drop_all()
        return FlushImage(writes, free)

    def core_reset(self):
        """Held tile pairs are lost and their L2 words may be half written."""
        for tp_addr in self.live:
            lost = {self.md_addr(tp_addr), *self.raw_addrs(tp_addr)}
            self.unknown |= lost
            self.unreported |= lost
        self.live.clear()
        self.slots = [Slots() for _ in range(4)]
