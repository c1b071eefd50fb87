"""Bit-exact reference model of alghero_ec at its ports."""

import numpy as np

import picture_content

# register map
ID = 0x000
CONTROL = 0x004
STATUS = 0x008
PICTURE_SIZE = 0x00C
THRESHOLD = 0x010
ERROR_STATUS = 0x014
IRQ_ENABLE = 0x018
COUNT_TEMPORAL = 0x020
COUNT_SPATIAL = 0x024
COUNT_READ_ERROR = 0x028
COUNT_WRITE_ERROR = 0x02C
LUMA_BASE = 0x100
CHROMA_BASE = 0x104
VECTOR_BASE = 0x108
SLOT_STRIDE = 0x10C
PAIR_STRIDE = 0x110
SLOT_COUNT = 0x114

ID_VALUE = 0x45430100

# error status bits
DESC_INTERLEAVE = 1 << 0
DESC_RANGE = 1 << 1
DESC_SLOT = 1 << 2
EDGE_READ_ERROR = 1 << 3
REFILL_READ_ERROR = 1 << 4
VECTOR_READ_ERROR = 1 << 5
WRITE_ERROR = 1 << 6

NONE_MACROBLOCK = 0x7FF
CLAMP = 192
LEFT, RIGHT, ABOVE, BELOW = range(4)

# adjoining 8x8 vectors of each neighbour, taken in the order left, above, right, below
ADJOINING = ((LEFT, (1, 3)), (ABOVE, (2, 3)), (RIGHT, (0, 2)), (BELOW, (0, 1)))
TAPS = np.array([1, -5, 20, 20, -5, 1], dtype=np.int64)


def channel_register(offset, channel):
    return offset + 0x20 * channel


def signed15(value):
    value &= 0x7FFF
    return value - 0x8000 if value & 0x4000 else value


def decode_vector(word):
    return signed15(word), signed15(word >> 15), bool(word >> 31 & 1)


def encode_vector(mvx, mvy):
    return (1 << 31) | ((mvy & 0x7FFF) << 15) | (mvx & 0x7FFF)


def clip1(values):
    return np.clip(values, 0, 255)


# luma quarter-sample interpolation

def six_tap(samples, axis):
    """Six-tap sums along axis, one output per window of six inputs."""
    count = samples.shape[axis] - 5
    total = 0
    for k in range(6):
        window = np.take(samples, range(k, k + count), axis=axis)
        total = total + TAPS[k] * window
    return total


def luma_prediction(reference, x, y, mvx, mvy, size=16):
    """Luma prediction of a size x size block, [row, column]."""
    height, width = reference.shape
    x_int = x + (mvx >> 2)
    y_int = y + (mvy >> 2)
    x_frac = mvx & 3
    y_frac = mvy & 3
    rows = np.clip(np.arange(y_int - 2, y_int + size + 3), 0, height - 1)
    columns = np.clip(np.arange(x_int - 2, x_int + size + 3), 0, width - 1)
    patch = reference[np.ix_(rows, columns)].astype(np.int64)

    g = patch[2:2 + size, 2:2 + size]
    horizontal = six_tap(patch[:, 0:size + 5], axis=1)
    vertical = six_tap(patch[0:size + 5, :], axis=0)

    b = clip1((horizontal[2:2 + size] + 16) >> 5)
    s = clip1((horizontal[3:3 + size] + 16) >> 5)
    h = clip1((vertical[:, 2:2 + size] + 16) >> 5)
    m = clip1((vertical[:, 3:3 + size] + 16) >> 5)
    j = clip1((six_tap(horizontal, axis=0) + 512) >> 10)

    def average(p, q):
        return (p + q + 1) >> 1

    table = {
        (0, 0): lambda: g,
        (0, 1): lambda: average(g, h),
        (0, 2): lambda: h,
        (0, 3): lambda: average(patch[3:3 + size, 2:2 + size], h),
        (1, 0): lambda: average(g, b),
        (1, 1): lambda: average(b, h),
        (1, 2): lambda: average(h, j),
        (1, 3): lambda: average(h, s),
        (2, 0): lambda: b,
        (2, 1): lambda: average(b, j),
        (2, 2): lambda: j,
        (2, 3): lambda: average(j, s),
        (3, 0): lambda: average(patch[2:2 + size, 3:3 + size], b),
        (3, 1): lambda: average(b, m),
        (3, 2): lambda: average(j, m),
        (3, 3): lambda: average(m, s),
    }
    return table[(x_frac, y_frac)]()


def chroma_prediction(reference, x, y, mvx, mvy):
    """8x8 eighth-sample prediction of one chroma plane for the block at luma (x, y)."""
    height, width = reference.shape
    x_int = x // 2 + (mvx >> 3)
    y_int = y // 2 + (mvy >> 3)
    xf = mvx & 7
    yf = mvy & 7
    rows = np.clip(np.arange(y_int, y_int + 9), 0, height - 1)
    columns = np.clip(np.arange(x_int, x_int + 9), 0, width - 1)
    patch = reference[np.ix_(rows, columns)].astype(np.int64)
    a = patch[0:8, 0:8]
    b = patch[0:8, 1:9]
    c = patch[1:9, 0:8]
    d = patch[1:9, 1:9]
    return ((8 - xf) * (8 - yf) * a + xf * (8 - yf) * b + (8 - xf) * yf * c + xf * yf * d + 32) >> 6


# spatial fill

def spatial_fill(top, bottom, left, right, size):
    """Distance-weighted fill from the edges present (None for a missing edge)."""
    shift = 5 if size == 16 else 4
    far = 2 * size - 1
    half = 1 << (shift - 1)
    block = np.zeros((size, size), dtype=np.int64)
    for i in range(size):
        for j in range(size):
            vertical = None
            if top is not None and bottom is not None:
                vertical = ((far - 2 * i) * int(top[j]) + (2 * i + 1) * int(bottom[j]) + half) >> shift
            elif top is not None:
                vertical = int(top[j])
            elif bottom is not None:
                vertical = int(bottom[j])
            horizontal = None
            if left is not None and right is not None:
                horizontal = ((far - 2 * j) * int(left[i]) + (2 * j + 1) * int(right[i]) + half) >> shift
            elif left is not None:
                horizontal = int(left[i])
            elif right is not None:
                horizontal = int(right[i])
            if vertical is not None and horizontal is not None:
                block[i, j] = (vertical + horizontal + 1) >> 1
            elif vertical is not None:
                block[i, j] = vertical
            elif horizontal is not None:
                block[i, j] = horizontal
            else:
                block[i, j] = 128
    return block


# concealment order

def neighbours(mb, width, height):
    """Neighbours inside the picture in the order right, left, below, above."""
    mbx, mby = mb % width, mb // width
    result = []
    if mbx + 1 < width:
        result.append(mb + 1)
    if mbx > 0:
        result.append(mb - 1)
    if mby + 1 < height:
        result.append(mb + width)
    if mby > 0:
        result.append(mb - width)
    return result


def concealment_order(lost, width, height):
    remaining = set(lost)
    order = []
    last = None
    while remaining:
        available = {mb: sum(n not in remaining for n in neighbours(mb, width, height)) for mb in remaining}
        best = max(available.values())
        choice = None
        if last is not None:
            for n in neighbours(last, width, height):
                if n in remaining and available[n] == best:
                    choice = n
                    break
        if choice is None:
            choice = min(mb for mb in remaining if available[mb] == best)
        order.append(choice)
        remaining.remove(choice)
        last = choice
    return order


# candidates

def candidate_list(adjoining):
    """Median, adjoining vectors and zero, clamped and without duplicates."""
    if not adjoining:
        return []
    middle = (len(adjoining) - 1) >> 1
    median = (sorted(v[0] for v in adjoining)[middle], sorted(v[1] for v in adjoining)[middle])
    result = []
    for mvx, mvy in [median] + list(adjoining) + [(0, 0)]:
        clamped = (max(-CLAMP, min(CLAMP, mvx)), max(-CLAMP, min(CLAMP, mvy)))
        if clamped not in result:
            result.append(clamped)
    return result


class Memory:
    """Sparse byte store of 16-byte beats."""

    def __init__(self):
        self.beats = {}

    def write_bytes(self, address, data):
        for offset, value in enumerate(data):
            beat = (address + offset) & ~0xF
            self.beats.setdefault(beat, bytearray(16))[(address + offset) & 0xF] = value

    def read_beat(self, address):
        return bytes(self.beats.get(address & ~0xF & 0xFFFFFFFF, bytes(16)))

    def write_beat(self, address, data):
        self.beats[address & 0xFFFFFFFF] = bytearray(data)


class Layout:
    """Byte addresses of one picture slot."""

    def __init__(self, registers, channel, slot):
        def register(offset):
            return registers[channel_register(offset, channel)]

        stride = (register(SLOT_STRIDE) & ~0xF) * slot
        self.luma = (register(LUMA_BASE) & ~0xF) + stride
        self.chroma = (register(CHROMA_BASE) & ~0xF) + stride
        self.vector = (register(VECTOR_BASE) & ~0xF) + stride
        self.pair_stride = register(PAIR_STRIDE) & 0xFFF0

    def luma_tile(self, tx, ty):
        return (self.luma + ty * self.pair_stride + tx * 16) & 0xFFFFFFFF

    def chroma_tile(self, tx, ty):
        return (self.chroma + ty * self.pair_stride + tx * 16) & 0xFFFFFFFF

    def record(self, mb):
        return (self.vector + mb * 16) & 0xFFFFFFFF


class Picture:
    """Planes of one slot gathered from memory by address."""

    def __init__(self, memory, layout, width, height):
        self.layout = layout
        self.width = width
        self.height = height
        self.luma = np.zeros((16 * height, 16 * width), dtype=np.int64)
        self.chroma = np.zeros((2, 8 * height, 8 * width), dtype=np.int64)
        for ty in range(8 * height):
            for tx in range(2 * width):
                beat = memory.read_beat(layout.luma_tile(tx, ty))
                self.luma[2 * ty, 8 * tx:8 * tx + 8] = list(beat[0:8])
                self.luma[2 * ty + 1, 8 * tx:8 * tx + 8] = list(beat[8:16])
        for ty in range(4 * height):
            for tx in range(2 * width):
                beat = memory.read_beat(layout.chroma_tile(tx, ty))
                for row in range(2):
                    for pair in range(4):
                        for plane in range(2):
                            self.chroma[plane, 2 * ty + row, 4 * tx + pair] = beat[row * 8 + pair * 2 + plane]
        self.records = []
        for mb in range(width * height):
            beat = memory.read_beat(layout.record(mb))
            self.records.append([int.from_bytes(beat[4 * k:4 * k + 4], "little") for k in range(4)])


def fill_picture(memory, registers, channel, slot, width, height):
    """Write the synthetic content of one slot into memory."""
    layout = Layout(registers, channel, slot)
    luma = picture_content.luma_plane(channel, slot, width, height)
    chroma = [picture_content.chroma_plane(channel, slot, width, height, plane) for plane in range(2)]
    records = picture_content.record_plane(channel, slot, width, height)
    for ty in range(8 * height):
        for tx in range(2 * width):
            tile = np.concatenate([luma[2 * ty, 8 * tx:8 * tx + 8], luma[2 * ty + 1, 8 * tx:8 * tx + 8]])
            memory.write_beat(layout.luma_tile(tx, ty), tile.tobytes())
    for ty in range(4 * height):
        for tx in range(2 * width):
            tile = bytearray(16)
            for row in range(2):
                for pair in range(4):
                    for plane in range(2):
                        tile[row * 8 + pair * 2 + plane] = chroma[plane][2 * ty + row, 4 * tx + pair]
            memory.write_beat(layout.chroma_tile(tx, ty), bytes(tile))
    for mb in range(width * height):
        memory.write_beat(layout.record(mb), b"".join(int(w).to_bytes(4, "little") for w in records[mb]))


class Model:
    """Registers, descriptor intake and concealment, with the port traffic they cause.

    read_faults and write_faults are 16-byte beat addresses whose every access
    gets SLVERR.  A failed write still stores its data.  window_policy chooses
    which blocks move the window: "every" (each concealed block) or
    "candidates" (only blocks that test a candidate); the two differ only in
    how often a failing refill beat is read.
    """

    def __init__(self, memory=None, read_faults=(), write_faults=(), window_policy="every"):
        self.memory = memory if memory is not None else Memory()
        self.read_faults = set(read_faults)
        self.write_faults = set(write_faults)
        self.window_policy = window_policy
        self.completions = []
        self.writes = {}
        self.write_conflicts = []
        self.decisions = []
        self.reset()

    # registers

    def reset(self):
        self.registers = {
            CONTROL: 0,
            PICTURE_SIZE: 0x242D,
            THRESHOLD: 0x10,
            ERROR_STATUS: 0,
            IRQ_ENABLE: 0,
            COUNT_TEMPORAL: 0,
            COUNT_SPATIAL: 0,
            COUNT_READ_ERROR: 0,
            COUNT_WRITE_ERROR: 0,
        }
        for channel in range(8):
            for offset in (LUMA_BASE, CHROMA_BASE, VECTOR_BASE, SLOT_STRIDE, PAIR_STRIDE, SLOT_COUNT):
                self.registers[channel_register(offset, channel)] = 0
        self.open_picture = None
        self.window = None

    def apb_write(self, address, data):
        address &= 0xFFC
        data &= 0xFFFFFFFF
        if address == CONTROL:
            self.registers[CONTROL] = data & 0x3
        elif address == PICTURE_SIZE:
            self.registers[PICTURE_SIZE] = data & 0x3F3F
        elif address == THRESHOLD:
            self.registers[THRESHOLD] = data & 0xFF
        elif address == ERROR_STATUS:
            self.registers[ERROR_STATUS] &= ~data & 0x7F
        elif address == IRQ_ENABLE:
            self.registers[IRQ_ENABLE] = data & 0x7F
        elif 0x100 <= address < 0x200:
            offset = 0x100 + (address & 0x1F)
            if offset in (LUMA_BASE, CHROMA_BASE, VECTOR_BASE, SLOT_STRIDE):
                self.registers[address] = data & ~0xF & 0xFFFFFFFF
            elif offset == PAIR_STRIDE:
                self.registers[address] = data & 0xFFF0
            elif offset == SLOT_COUNT:
                self.registers[address] = data & 0xF

    def apb_read(self, address):
        address &= 0xFFC
        if address == ID:
            return ID_VALUE
        if address == STATUS:
            return 1
        return self.registers.get(address, 0)

    def irq(self):
        return int(self.registers[ERROR_STATUS] & self.registers[IRQ_ENABLE] != 0)

    def picture_size(self):
        size = self.registers[PICTURE_SIZE]
        return size & 0x3F, (size >> 8) & 0x3F

    def error(self, bit):
        self.registers[ERROR_STATUS] |= bit

    def count(self, register, amount=1):
        self.registers[register] = (self.registers[register] + amount) & 0xFFFFFFFF

    def fill(self, channel, slot):
        width, height = self.picture_size()
        fill_picture(self.memory, self.registers, channel, slot, width, height)

    # descriptors

    def descriptor(self, word):
        first = word & 0x7FF
        count = (word >> 11) & 0x7FF
        channel = (word >> 22) & 0x7
        slot = (word >> 25) & 0xF
        last = bool(word >> 31 & 1)
        if self.open_picture is not None and (self.open_picture["channel"], self.open_picture["slot"]) != (channel, slot):
            self.error(DESC_INTERLEAVE)
            self.close_picture()
        if self.open_picture is None:
            width, height = self.picture_size()
            slots = self.registers[channel_register(SLOT_COUNT, channel)]
            bad_slot = slots < 2 or slot >= slots
            if bad_slot:
                self.error(DESC_SLOT)
            self.open_picture = {"channel": channel, "slot": slot, "lost": set(), "bad_slot": bad_slot,
                                 "width": width, "height": height}
        picture = self.open_picture
        size = picture["width"] * picture["height"]
        if not picture["bad_slot"]:
            if first >= size:
                self.error(DESC_RANGE)
            elif count:
                picture["lost"].update(range(first, min(first + count, size)))
        if last:
            self.close_picture()

    def close_picture(self):
        picture = self.open_picture
        self.open_picture = None
        channel = picture["channel"]
        if not picture["lost"]:
            self.completions.append(NONE_MACROBLOCK | channel << 11 | 1 << 15)
            return
        self.conceal_picture(picture)

    # concealment

    def conceal_picture(self, picture):
        channel, slot = picture["channel"], picture["slot"]
        width, height = picture["width"], picture["height"]
        slots = self.registers[channel_register(SLOT_COUNT, channel)]
        reference_slot = (slot - 1) % slots
        layout = Layout(self.registers, channel, slot)
        reference_layout = Layout(self.registers, channel, reference_slot)
        current = Picture(self.memory, layout, width, height)
        reference = Picture(self.memory, reference_layout, width, height)
        order = concealment_order(picture["lost"], width, height)
        lost = set(order)
        for index, mb in enumerate(order):
            spatial = self.conceal_block(channel, reference_slot, current, reference, lost, mb)
            lost.discard(mb)
            last = index == len(order) - 1
            self.completions.append(mb | channel << 11 | int(spatial) << 14 | int(last) << 15)

    def read_fails(self, addresses):
        failures = sum(address in self.read_faults for address in addresses)
        self.count(COUNT_READ_ERROR, failures)
        return failures > 0

    def neighbour_positions(self, mbx, mby, width, height):
        positions = {}
        if mbx > 0:
            positions[LEFT] = (mbx - 1, mby)
        if mbx + 1 < width:
            positions[RIGHT] = (mbx + 1, mby)
        if mby > 0:
            positions[ABOVE] = (mbx, mby - 1)
        if mby + 1 < height:
            positions[BELOW] = (mbx, mby + 1)
        return positions

    def luma_edge(self, picture, side, x, y):
        """Edge samples and the beats they are read from."""
        layout = picture.layout
        if side == ABOVE:
            row = y - 1
            return picture.luma[row, x:x + 16], [layout.luma_tile(x // 8 + t, row >> 1) for t in range(2)]
        if side == BELOW:
            row = y + 16
            return picture.luma[row, x:x + 16], [layout.luma_tile(x // 8 + t, row >> 1) for t in range(2)]
        column = x - 1 if side == LEFT else x + 16
        return picture.luma[y:y + 16, column], [layout.luma_tile(column >> 3, y // 2 + p) for p in range(8)]

    def chroma_edge(self, picture, side, x, y):
        layout = picture.layout
        cx, cy = x // 2, y // 2
        if side in (ABOVE, BELOW):
            row = cy - 1 if side == ABOVE else cy + 8
            samples = picture.chroma[:, row, cx:cx + 8]
            return samples, [layout.chroma_tile(cx // 4 + t, row >> 1) for t in range(2)]
        column = cx - 1 if side == LEFT else cx + 8
        samples = picture.chroma[:, cy:cy + 8, column]
        return samples, [layout.chroma_tile(column >> 2, cy // 2 + q) for q in range(4)]

    def area_failed(self, reference, x, y, mvx, mvy):
        layout = reference.layout
        width, height = reference.width, reference.height
        x_int, y_int = x + (mvx >> 2), y + (mvy >> 2)
        for ty in range((y_int - 2) >> 1, ((y_int + 18) >> 1) + 1):
            for tx in range((x_int - 2) >> 3, ((x_int + 18) >> 3) + 1):
                beat = layout.luma_tile(min(max(tx, 0), 2 * width - 1), min(max(ty, 0), 8 * height - 1))
                if beat in self.read_faults:
                    return True
        cx_int, cy_int = x // 2 + (mvx >> 3), y // 2 + (mvy >> 3)
        for ty in range(cy_int >> 1, ((cy_int + 8) >> 1) + 1):
            for tx in range(cx_int >> 2, ((cx_int + 8) >> 2) + 1):
                beat = layout.chroma_tile(min(max(tx, 0), 2 * width - 1), min(max(ty, 0), 4 * height - 1))
                if beat in self.read_faults:
                    return True
        return False

    def move_window(self, channel, reference_slot, reference, mbx, mby):
        """Count failing refill beats of the reads that make the window that of (mbx, mby)."""
        new = (channel, reference_slot, mbx, mby)
        old = self.window
        self.window = new
        x, y = 16 * mbx, 16 * mby
        if old == new:
            return
        luma_columns = range((x - 56) >> 3, ((x + 71) >> 3) + 1)
        luma_pairs = range((y - 56) >> 1, ((y + 71) >> 1) + 1)
        chroma_columns = range((x // 2 - 28) >> 2, ((x // 2 + 35) >> 2) + 1)
        chroma_rows = range((y // 2 - 28) >> 1, ((y // 2 + 35) >> 1) + 1)
        if old is not None and old[:2] == new[:2] and abs(old[2] - mbx) + abs(old[3] - mby) == 1:
            # one entering strip: 16 luma and 8 chroma samples on the side of the move
            if mbx > old[2]:
                luma_columns = luma_columns[-2:]
                chroma_columns = chroma_columns[-2:]
            elif mbx < old[2]:
                luma_columns = luma_columns[:2]
                chroma_columns = chroma_columns[:2]
            elif mby > old[3]:
                luma_pairs = luma_pairs[-8:]
                chroma_rows = chroma_rows[-4:]
            else:
                luma_pairs = luma_pairs[:8]
                chroma_rows = chroma_rows[:4]
        layout = reference.layout
        width, height = reference.width, reference.height
        beats = []
        for ty in luma_pairs:
            for tx in luma_columns:
                beats.append(layout.luma_tile(min(max(tx, 0), 2 * width - 1), min(max(ty, 0), 8 * height - 1)))
        for ty in chroma_rows:
            for tx in chroma_columns:
                beats.append(layout.chroma_tile(min(max(tx, 0), 2 * width - 1), min(max(ty, 0), 4 * height - 1)))
        if self.read_fails(beats):
            self.error(REFILL_READ_ERROR)

    def conceal_block(self, channel, reference_slot, current, reference, lost, mb):
        width, height = current.width, current.height
        mbx, mby = mb % width, mb // width
        x, y = 16 * mbx, 16 * mby
        positions = self.neighbour_positions(mbx, mby, width, height)
        available = {side: (nx, ny) for side, (nx, ny) in positions.items() if ny * width + nx not in lost}

        # neighbour records and luma edges
        records = {}
        edges = {}
        for side, (nx, ny) in available.items():
            n = ny * width + nx
            if self.read_fails([current.layout.record(n)]):
                self.error(VECTOR_READ_ERROR)
                records[side] = None
            else:
                records[side] = current.records[n]
            samples, beats = self.luma_edge(current, side, x, y)
            if self.read_fails(beats):
                self.error(EDGE_READ_ERROR)
            else:
                edges[side] = samples.copy()

        adjoining = []
        for side, words in ADJOINING:
            record = records.get(side)
            if record is None:
                continue
            for k in words:
                mvx, mvy, inter = decode_vector(record[k])
                if inter:
                    adjoining.append((mvx, mvy))

        if not available:
            candidates = [(0, 0)]
        else:
            candidates = candidate_list(adjoining)

        if self.window_policy == "every" or candidates:
            self.move_window(channel, reference_slot, reference, mbx, mby)

        # candidate passes
        winner = None
        best_cost = None
        costs = []
        for mvx, mvy in candidates:
            if self.area_failed(reference, x, y, mvx, mvy):
                costs.append(None)
                continue
            prediction = luma_prediction(reference.luma, x, y, mvx, mvy)
            cost = 0
            if ABOVE in edges:
                cost += int(np.abs(prediction[0, :] - edges[ABOVE]).sum())
            if BELOW in edges:
                cost += int(np.abs(prediction[15, :] - edges[BELOW]).sum())
            if LEFT in edges:
                cost += int(np.abs(prediction[:, 0] - edges[LEFT]).sum())
            if RIGHT in edges:
                cost += int(np.abs(prediction[:, 15] - edges[RIGHT]).sum())
            costs.append(cost)
            if best_cost is None or cost < best_cost:
                best_cost = cost
                winner = (mvx, mvy, prediction)
        compared = 16 * len(edges)
        spatial = winner is None or best_cost > self.registers[THRESHOLD] * compared
        self.decisions.append({"channel": channel, "mb": mb, "candidates": candidates, "costs": costs,
                               "spatial": spatial, "winner": None if spatial else winner[:2],
                               "edges": sorted(edges), "available": sorted(available)})

        if spatial:
            chroma_edges = {}
            for side in available:
                samples, beats = self.chroma_edge(current, side, x, y)
                if self.read_fails(beats):
                    self.error(EDGE_READ_ERROR)
                else:
                    chroma_edges[side] = samples.copy()
            luma = spatial_fill(edges.get(ABOVE), edges.get(BELOW), edges.get(LEFT), edges.get(RIGHT), 16)
            chroma = [spatial_fill(*[None if side not in chroma_edges else chroma_edges[side][plane]
                                     for side in (ABOVE, BELOW, LEFT, RIGHT)], 8) for plane in range(2)]
            record = [0, 0, 0, 0]
            self.count(COUNT_SPATIAL)
        else:
            mvx, mvy, luma = winner
            chroma = [chroma_prediction(reference.chroma[plane], x, y, mvx, mvy) for plane in range(2)]
            record = [encode_vector(mvx, mvy)] * 4
            self.count(COUNT_TEMPORAL)

        self.write_block(current, mb, luma, chroma, record)
        return spatial

    def write_block(self, picture, mb, luma, chroma, record):
        layout = picture.layout
        width = picture.width
        mbx, mby = mb % width, mb // width
        x, y = 16 * mbx, 16 * mby
        bursts = []
        for p in range(8):
            burst = []
            for t in range(2):
                data = bytes(int(v) for v in luma[2 * p, 8 * t:8 * t + 8]) + bytes(int(v) for v in luma[2 * p + 1, 8 * t:8 * t + 8])
                burst.append((layout.luma_tile(x // 8 + t, y // 2 + p), data))
            bursts.append(burst)
        for q in range(4):
            burst = []
            for t in range(2):
                data = bytearray(16)
                for row in range(2):
                    for pair in range(4):
                        for plane in range(2):
                            data[row * 8 + pair * 2 + plane] = int(chroma[plane][2 * q + row, 4 * t + pair])
                burst.append((layout.chroma_tile(x // 8 + t, y // 4 + q), bytes(data)))
            bursts.append(burst)
        bursts.append([(layout.record(mb), b"".join(w.to_bytes(4, "little") for w in record))])

        for burst in bursts:
            if any(address in self.write_faults for address, _ in burst):
                self.error(WRITE_ERROR)
                self.count(COUNT_WRITE_ERROR)
            for address, data in burst:
                if address in self.writes and self.writes[address] != data:
                    self.write_conflicts.append(address)
                self.writes[address] = data
                self.memory.write_beat(address, data)

        picture.luma[y:y + 16, x:x + 16] = luma
        for plane in range(2):
            picture.chroma[plane, y // 2:y // 2 + 8, x // 2:x // 2 + 8] = chroma[plane]
        picture.records[mb] = list(record)

    # resets

    def core_reset(self):
        """Core reset: registers back to reset values, the open picture and the window dropped."""
        self.reset()
