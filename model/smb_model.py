"""Reference model of the sparse weight memory block, as seen at its ports and registers."""

NUM_PARTITIONS = 8
LANES = 32
INDEXES = 512
CAPACITY = 16384
ROW_BYTES = 32
COUNTER_LIMIT = 65535
READ_LATENCY = 8

IDENT = 0x01085B0D
IDCODE = 0x15B0D001
IR_CAPTURE = 0b0101

IR_IDCODE = 0b0001
IR_MBIST_CTRL = 0b1000
IR_MBIST_STATUS = 0b1001
IR_SCAN_SETUP = 0b1010
IR_BYPASS = 0b1111

REGISTER_LENGTH = {IR_IDCODE: 32, IR_MBIST_CTRL: 1, IR_MBIST_STATUS: 50, IR_SCAN_SETUP: 1}

REG_IDENT = 0x00
REG_STATUS = 0x01
REG_CLEAR = 0x02
REG_DROPPED_PARTITION = 0x03
REG_SCRATCH = 0x04
REG_ERRORS = 0x10
REG_READS = 0x20
REG_POINTER = 0x30


def is_zero_lane(value, fp8):
    return value == 0x00 or (fp8 and value == 0x80)


def pack(lanes, fp8=False):
    """Bitmap and packed bytes of a dense block given as 32 byte values."""
    if len(lanes) != LANES:
        raise ValueError("a dense block has 32 lanes")
    bitmap = 0
    packed = []
    for lane, value in enumerate(lanes):
        if not is_zero_lane(value, fp8):
            bitmap |= 1 << lane
            packed.append(value)
    return bitmap, packed


def expand(bitmap, packed):
    """Dense lanes from a bitmap and its packed bytes."""
    lanes = []
    k = 0
    for lane in range(LANES):
        if bitmap >> lane & 1:
            lanes.append(packed[k])
            k += 1
        else:
            lanes.append(0)
    return lanes


def popcount(value):
    return bin(value).count("1")


def parity(value):
    return popcount(value) & 1


def descriptor(bitmap, base):
    """64-bit descriptor word with even parity in bit 46."""
    word = (bitmap & 0xFFFFFFFF) | (base & 0x3FFF) << 32
    return word | parity(word) << 46


def descriptor_good(word):
    return parity(word & ((1 << 47) - 1)) == 0


def lanes_to_int(lanes):
    return sum(value << (8 * lane) for lane, value in enumerate(lanes))


def int_to_lanes(value):
    return [(value >> (8 * lane)) & 0xFF for lane in range(LANES)]


class Partition:
    """Write pointer, rows and descriptors of one partition."""

    def __init__(self):
        self.storage = bytearray(CAPACITY)
        self.reset()

    def reset(self):
        self.clear()

    def clear(self):
        self.pointer = 0
        self.overflow = False
        self.dropped = 0
        self.parity_errors = 0
        self.descriptors = [descriptor(0, 0)] * INDEXES
        self.written_rows = set()

    def mbist(self):
        self.pointer = 0
        self.overflow = False
        self.descriptors = [descriptor(0, 0)] * INDEXES
        self.storage = bytearray(CAPACITY)

    def load(self, index, lanes, fp8=False, flush=False):
        """Store one block in acceptance order. Returns False when it is dropped."""
        bitmap, packed = pack(lanes, fp8)
        count = len(packed)
        stored = self.pointer + count <= CAPACITY
        if stored:
            for k, value in enumerate(packed):
                self.storage[self.pointer + k] = value
            self.descriptors[index] = descriptor(bitmap, self.pointer % CAPACITY)
            first_row = self.pointer // ROW_BYTES
            self.pointer += count
            self.written_rows.update(range(first_row, self.pointer // ROW_BYTES))
        else:
            self.dropped = min(self.dropped + 1, COUNTER_LIMIT)
            self.overflow = True
        if flush and self.pointer % ROW_BYTES:
            self.written_rows.add(self.pointer // ROW_BYTES)
            padding = ROW_BYTES - self.pointer % ROW_BYTES
            for offset in range(padding):
                self.storage[self.pointer + offset] = 0
            self.pointer += padding
        return stored

    def pending_partial_row(self):
        return self.pointer % ROW_BYTES != 0

    def read(self, index, flip_bit=None):
        """Dense lanes of a read, with an optional flipped descriptor bit."""
        word = self.descriptors[index]
        if flip_bit is not None:
            word ^= 1 << flip_bit
        if not descriptor_good(word):
            self.parity_errors = min(self.parity_errors + 1, COUNTER_LIMIT)
            return [0] * LANES
        bitmap = word & 0xFFFFFFFF
        base = word >> 32 & 0x3FFF
        count = popcount(bitmap)
        packed = [self.storage[(base + k) % CAPACITY] for k in range(count)]
        return expand(bitmap, packed)


class Block:
    """Port-level state of smb_top: partitions, ring registers and TAP registers."""

    def __init__(self, partitions=NUM_PARTITIONS):
        self.count = partitions
        self.partitions = [Partition() for _ in range(partitions)]
        self.dropped_partition = 0
        self.reads = [0] * partitions
        self.scratch = 0
        self.mbist_done = False
        self.mbist_fail = 0
        self.test_mode = 0
        self.core_access = False

    def core_reset(self):
        # the last MBIST result stays, hidden while done is low
        for partition in self.partitions:
            partition.reset()
        self.dropped_partition = 0
        self.reads = [0] * self.count
        self.mbist_done = False
        self.core_access = False
        self.test_mode = 0

    def ring_reset(self):
        self.scratch = 0

    def tap_reset(self):
        self.test_mode = 0
        self.core_access = True

    def scan_setup(self, value):
        if self.core_access:
            self.test_mode = value & 1

    def mbist_start(self, bit, following):
        """Whether an Update-DR of MBIST_CTRL starts a run. following is the first of run_test_idle,
        capture_dr, capture_ir and test_logic_reset that the TAP reaches after Update-DR."""
        return bool(bit & 1) and self.core_access and following in ("run_test_idle", "capture_dr", "capture_ir")

    def load(self, partition, index, lanes, fp8=False, flush=False):
        if partition >= self.count:
            self.dropped_partition = min(self.dropped_partition + 1, COUNTER_LIMIT)
            return False
        return self.partitions[partition].load(index, lanes, fp8, flush)

    def read(self, partition, index, flip_bit=None):
        self.reads[partition] = (self.reads[partition] + 1) & 0xFFFFFFFF
        return self.partitions[partition].read(index, flip_bit)

    def mbist(self, fail_bits=0):
        for partition in self.partitions:
            partition.mbist()
        self.mbist_done = True
        self.mbist_fail = fail_bits

    def status(self, pending=0):
        value = 0
        for p, partition in enumerate(self.partitions):
            value |= 1 << p
            value |= int(partition.overflow) << (8 + p)
        value |= (pending & 0xFF) << 16
        value |= int(self.mbist_done) << 26
        value |= int(self.mbist_done and self.mbist_fail != 0) << 27
        return value

    def register(self, address, pending=0):
        """Value and error bit of a ring read."""
        if address == REG_IDENT:
            return (1 << 24) | (self.count << 16) | 0x5B0D, False
        if address == REG_STATUS:
            return self.status(pending), False
        if address == REG_CLEAR:
            return 0, False
        if address == REG_DROPPED_PARTITION:
            return self.dropped_partition, False
        if address == REG_SCRATCH:
            return self.scratch, False
        group = address & 0xF0
        p = address & 0x0F
        if group in (REG_ERRORS, REG_READS, REG_POINTER):
            if p >= self.count:
                return 0, True
            partition = self.partitions[p]
            if group == REG_ERRORS:
                return partition.parity_errors | partition.dropped << 16, False
            if group == REG_READS:
                return self.reads[p], False
            return partition.pointer, False
        return 0, True

    def write(self, address, data, core_in_reset=False):
        """Error bit of a ring write."""
        if address == REG_SCRATCH:
            self.scratch = data & 0xFFFFFFFF
            return False
        if address == REG_CLEAR:
            if core_in_reset:
                return True
            for p in range(self.count):
                if data >> p & 1:
                    self.partitions[p].clear()
            return False
        return True

    def mbist_status(self):
        """Captured value of the 50-bit MBIST_STATUS register."""
        if not self.mbist_done:
            return 0
        return 1 | int(self.mbist_fail == 0) << 1 | self.mbist_fail << 2


def ring_word(request, hop, write, error, address, data):
    return (int(request) << 47 | (hop & 0x1F) << 42 | int(write) << 41 | int(error) << 40
            | (address & 0xFF) << 32 | (data & 0xFFFFFFFF))


def ring_fields(word):
    return {
        "request": word >> 47 & 1,
        "hop": word >> 42 & 0x1F,
        "write": word >> 41 & 1,
        "error": word >> 40 & 1,
        "address": word >> 32 & 0xFF,
        "data": word & 0xFFFFFFFF,
    }


def ring_node(block, word, core_in_reset=False, pending=0):
    """Word that leaves the node one ring cycle after this one arrives, or None for an idle cycle."""
    if word is None:
        return None
    fields = ring_fields(word)
    if not fields["request"]:
        return word
    if fields["hop"]:
        return ring_word(1, fields["hop"] - 1, fields["write"], fields["error"], fields["address"], fields["data"])
    if fields["write"]:
        error = block.write(fields["address"], fields["data"], core_in_reset)
        return ring_word(0, 0, 1, error, fields["address"], fields["data"])
    value, error = block.register(fields["address"], pending)
    return ring_word(0, 0, 0, error, fields["address"], value)


def instruction_length(code):
    return REGISTER_LENGTH.get(code, 1)
