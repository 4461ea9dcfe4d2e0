from collections import deque
from dataclasses import dataclass


# SIZES
NUM_LID = 1024
NUM_QP = 256
NUM_SLOT = 64
READ_RESERVED_SLOTS = 8
SLOT_BYTES = 128 * 1024
PAGE_BYTES = 4096
PRP_LIST_BYTES = 256
PRP_WINDOW_BYTES = NUM_LID * PRP_LIST_BYTES
GEN_MODULO = 64

# WORK REQUESTS
WR_RDMA_READ = 1
WR_RDMA_WRITE = 2
WR_SEND = 3
WC_READ = 0
WC_SEND = 1

# STATUS FIELD
STATUS_SUCCESS = 0x0000
STATUS_INVALID_FIELD = 0x4002
STATUS_TRANSFER_ERROR = 0x0004
STATUS_SGL_LENGTH = 0x400F

# DIRECTION (OPCODE BITS 1:0)
NO_DATA = 0b00
FROM_HOST = 0b01
TO_HOST = 0b10
BIDIRECTIONAL = 0b11

# Opcodes whose transfer length comes from NLB rather than the SGL.
BLOCK_OPCODES = (0x01, 0x02, 0x05)

# REGISTERS
ID_VALUE = 0x4E54_4F01
REG_ID = 0x000
REG_CONTROL = 0x004
REG_STATUS = 0x008
REG_GENERATION = 0x00C
REG_SLOT_BASE_LO = 0x010
REG_SLOT_BASE_HI = 0x014
REG_PRP_LIST_BASE_LO = 0x018
REG_PRP_LIST_BASE_HI = 0x01C
REG_QP_COMMAND = 0x020
REG_QP_DATA_LO = 0x024
REG_QP_DATA_HI = 0x028
REG_LSQ_CONFIG = 0x100

COUNTERS = {
    0x030: "capsules",
    0x034: "submissions",
    0x038: "completions",
    0x03C: "responses",
    0x040: "stale_drops",
    0x044: "refusals",
    0x048: "prp_errors",
    0x04C: "protocol_errors",
    0x050: "wc_errors",
}

# QUEUE-PAIR WORD FIELDS, IN QP_COMMAND MASK ORDER
QP_HEAD, QP_SIZE, QP_SQID, QP_ENABLE = 0, 1, 2, 3
QP_FIELDS = ((0, 16), (16, 16), (32, 16), (48, 1))


class OutsideRules(Exception):
    """Stimulus that the integration rules exclude."""


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def dwords(value, count):
    return [field(value, 32 * index, 32) for index in range(count)]


def join_dwords(words):
    return sum((word & 0xFFFF_FFFF) << (32 * index) for index, word in enumerate(words))


@dataclass
class Command:
    lid: int
    qp: int
    rbuf: int
    sqe: list
    direction: int
    length: int
    state: str                 # "data", "submit", "submitted", "send"


@dataclass
class LocalQueue:
    depth: int = 0
    enable: bool = False
    occupancy: int = 0


class NtoModel:
    def __init__(self, num_lsq=64):
        self.num_lsq = num_lsq
        self.generation = 0
        self.work_requests = []        # 256-bit beats on tp_wr
        self.submissions = []          # (512-bit entry, local SQ) on nq_sqe
        self._partial = None
        self._discarding = False
        self._reset_core()

    # RESETS
    def _reset_core(self):
        self.lba_shift = 9
        self.slot_base = 0
        self.prp_list_base = 0
        self.qp_command = 0
        self.qp_data = 0
        self.qp_words = [0] * NUM_QP
        self.lsq = [LocalQueue() for _ in range(self.num_lsq)]
        self.last_lsq = self.num_lsq - 1
        self.counters = dict.fromkeys(COUNTERS.values(), 0)
        self.pool = deque(range(NUM_LID))
        self.commands = {}
        self.free_slots = NUM_SLOT
        self.build_queue = deque()
        self._partial = None
        self._discarding = False

    def core_reset(self, with_ring=False):
        """rst_n alone, or both resets when with_ring is set."""
        self.generation = 0 if with_ring else (self.generation + 1) % GEN_MODULO
        self._reset_core()

    def ring_reset(self):
        """ring_rst_n alone loses only the frame in flight, which this model does not hold."""

    def tag(self, lid):
        return (self.generation << 10) | lid

    def _count(self, name):
        self.counters[name] = (self.counters[name] + 1) & 0xFFFF_FFFF

    # CAPSULES
    def offer_beat(self, data, last, qp=0, rbuf=0):
        """Offer one tp_cap beat. Returns False while the block holds it back."""
        if self._discarding:
            self._discarding = not last
            return True
        if self._partial is None:
            if last:
                self._count("protocol_errors")
                return True
            if not self.pool or self.free_slots == 0:
                return False
            self._partial = (data, qp, rbuf)
            return True
        beat0, qp0, rbuf0 = self._partial
        sqe = dwords(beat0, 8) + dwords(data, 8)
        if self._direction(sqe) == FROM_HOST and self.free_slots <= READ_RESERVED_SLOTS:
            return False
        self._partial = None
        if not last:
            self._count("protocol_errors")
            self._discarding = True
        self._admit(sqe, qp0, rbuf0)
        return True

    def capsule(self, sqe, qp, rbuf):
        """Offer a whole 64-byte entry as two beats. Returns False if it is held back.

        A capsule held at beat 1 must be offered again before any other capsule.
        """
        words = dwords(sqe, 16)
        first = join_dwords(words[:8])
        if self._partial is None and not self.offer_beat(first, False, qp, rbuf):
            return False
        if self.offer_beat(join_dwords(words[8:]), True, qp, rbuf):
            return True
        return False

    @staticmethod
    def _direction(sqe):
        return sqe[0] & 0b11

    def _transfer_length(self, sqe):
        if field(sqe[0], 0, 8) in BLOCK_OPCODES:
            return (field(sqe[12], 0, 16) + 1) << self.lba_shift
        return field(sqe[8], 0, 24)

    def _admit(self, sqe, qp, rbuf):
        self._count("capsules")
        lid = self.pool.popleft()
        self.free_slots -= 1
        self._advance_head(qp)
        direction = self._direction(sqe)
        length = self._transfer_length(sqe)
        command = Command(lid, qp, rbuf, sqe, direction, length, "submit")
        self.commands[lid] = command

        if direction == BIDIRECTIONAL:
            self._refuse(command, STATUS_INVALID_FIELD)
        elif direction != NO_DATA and length > field(sqe[8], 0, 24):
            self._refuse(command, STATUS_SGL_LENGTH)
        elif direction == FROM_HOST:
            command.state = "data"
            self.work_requests.append(self._rdma(WR_RDMA_READ, command))
        else:
            self.build_queue.append(command)
            self._build()

    def _refuse(self, command, status):
        self._count("refusals")
        self._respond(command, status, 0)

    # SUBMISSION
    def prp1(self, lid):
        return self.slot_base + lid * SLOT_BYTES

    def prp2(self, lid, length):
        if length <= PAGE_BYTES:
            return 0
        if length <= 2 * PAGE_BYTES:
            return self.prp1(lid) + PAGE_BYTES
        return self.prp_list_base + lid * PRP_LIST_BYTES

    def entry(self, command):
        words = list(command.sqe)
        words[0] = (words[0] & 0x3FFF) | (self.tag(command.lid) << 16)
        words[4] = 0
        words[5] = 0
        prp1 = self.prp1(command.lid)
        prp2 = self.prp2(command.lid, command.length)
        words[6:10] = [prp1 & 0xFFFF_FFFF, prp1 >> 32, prp2 & 0xFFFF_FFFF, prp2 >> 32]
        return join_dwords(words)

    def _choose_lsq(self):
        for step in range(1, self.num_lsq + 1):
            index = (self.last_lsq + step) % self.num_lsq
            queue = self.lsq[index]
            if queue.enable and queue.occupancy < queue.depth:
                return index
        return None

    def _build(self):
        """Entries leave in order while a local SQ has room, and each frees its capsule slot."""
        while self.build_queue:
            index = self._choose_lsq()
            if index is None:
                return
            command = self.build_queue.popleft()
            self.last_lsq = index
            self.lsq[index].occupancy += 1
            self.free_slots += 1
            command.state = "submitted"
            self.submissions.append((self.entry(command), index))
            self._count("submissions")

    # PRP LIST READS
    def prp_read(self, address):
        """Returns (256-bit data, error) for one nq_prp request."""
        offset = address - self.prp_list_base
        if not 0 <= offset < PRP_WINDOW_BYTES or address % 32:
            self._count("prp_errors")
            return 0, True
        lid = field(address, 8, 10)
        first = 4 * field(address, 5, 3)
        entries = []
        for index in range(first, first + 4):
            entries.append(self.prp1(lid) + (index + 1) * PAGE_BYTES if index < 31 else 0)
        return sum(entry << (64 * lane) for lane, entry in enumerate(entries)), False

    # COMPLETION ENTRIES
    def completion_entry(self, data):
        words = dwords(data, 4)
        cid = field(words[3], 0, 16)
        if cid >> 10 != self.generation:
            self._count("stale_drops")
            return
        self._count("completions")
        lsq = field(words[2], 16, 16)
        if lsq < self.num_lsq:
            self.lsq[lsq].occupancy = max(0, self.lsq[lsq].occupancy - 1)
        command = self.commands.get(cid & 0x3FF)
        if command is None or command.state != "submitted":
            raise OutsideRules(f"CQE for LID {cid & 0x3FF}, which has no submitted command")
        status = field(words[3], 17, 15)
        if command.direction == TO_HOST and status == STATUS_SUCCESS:
            self.work_requests.append(self._rdma(WR_RDMA_WRITE, command))
        self._respond(command, status, words[0])
        self._build()

    # WORK REQUESTS
    def _rdma(self, opcode, command):
        sgl_address = command.sqe[6] | (command.sqe[7] << 32)
        key = (field(command.sqe[9], 0, 24) << 8) | field(command.sqe[8], 24, 8)
        return (opcode
                | command.qp << 8
                | self.tag(command.lid) << 16
                | self.prp1(command.lid) << 32
                | sgl_address << 96
                | key << 160
                | command.length << 192)

    def _respond(self, command, status, dword0):
        word = self.qp_words[command.qp]
        response = (dword0
                    | field(word, 0, 16) << 64
                    | field(word, 32, 16) << 80
                    | field(command.sqe[0], 16, 16) << 96
                    | status << 113)
        self.work_requests.append(WR_SEND
                                  | command.qp << 8
                                  | self.tag(command.lid) << 16
                                  | command.rbuf << 32
                                  | response << 128)
        self._count("responses")
        if command.state in ("submit", "data"):
            self.free_slots += 1
        command.state = "send"

    # WORK COMPLETIONS
    def work_completion(self, tag, kind, error=False):
        if tag >> 10 != self.generation:
            self._count("stale_drops")
            return
        if error:
            self._count("wc_errors")
        command = self.commands.get(tag & 0x3FF)
        if kind == WC_READ:
            if command is None or command.state != "data":
                return
            if error:
                self._count("refusals")
                self._respond(command, STATUS_TRANSFER_ERROR, 0)
            else:
                command.state = "submit"
                self.build_queue.append(command)
                self._build()
            return
        if command is None or command.state != "send":
            raise OutsideRules(f"SEND completion for LID {tag & 0x3FF}, which sent none")
        del self.commands[command.lid]
        self.pool.append(command.lid)

    # QUEUE-PAIR STATE
    def _advance_head(self, qp):
        word = self.qp_words[qp]
        head = (field(word, 0, 16) + 1) & 0xFFFF
        if head == field(word, 16, 16):
            head = 0
        self.qp_words[qp] = (word & ~0xFFFF) | head

    def _qp_access(self):
        qp = field(self.qp_command, 0, 8)
        word = self.qp_words[qp]
        if field(self.qp_command, 8, 1):
            enabled = field(word, 48, 1)
            for index, (low, width) in enumerate(QP_FIELDS):
                if not field(self.qp_command, 9 + index, 1):
                    continue
                if index in (QP_HEAD, QP_SIZE) and enabled:
                    continue
                mask = ((1 << width) - 1) << low
                word = (word & ~mask) | (self.qp_data & mask)
            self.qp_words[qp] = word
        self.qp_data = word

    # REGISTERS
    def read_register(self, address):
        """Returns (value, error)."""
        if address == REG_ID:
            return ID_VALUE, False
        if address == REG_CONTROL:
            return self.lba_shift, False
        if address == REG_STATUS:
            return 1 | len(self.pool) << 16, False
        if address == REG_GENERATION:
            return self.generation, False
        if address == REG_SLOT_BASE_LO:
            return self.slot_base & 0xF800_0000, False
        if address == REG_SLOT_BASE_HI:
            return self.slot_base >> 32, False
        if address == REG_PRP_LIST_BASE_LO:
            return self.prp_list_base & 0xFFFC_0000, False
        if address == REG_PRP_LIST_BASE_HI:
            return self.prp_list_base >> 32, False
        if address == REG_QP_COMMAND:
            return self.qp_command, False
        if address == REG_QP_DATA_LO:
            return self.qp_data & 0xFFFF_FFFF, False
        if address == REG_QP_DATA_HI:
            return self.qp_data >> 32, False
        if address in COUNTERS:
            return self.counters[COUNTERS[address]], False
        index = (address - REG_LSQ_CONFIG) // 4
        if address % 4 == 0 and 0 <= index < self.num_lsq:
            queue = self.lsq[index]
            return queue.depth | queue.enable << 15 | queue.occupancy << 16, False
        return 0, True

    def write_register(self, address, value):
        """Returns the error flag of the access."""
        value &= 0xFFFF_FFFF
        if address == REG_CONTROL:
            self.lba_shift = value & 0xF
        elif address == REG_SLOT_BASE_LO:
            self.slot_base = (self.slot_base & ~0xFFFF_FFFF) | (value & 0xF800_0000)
        elif address == REG_SLOT_BASE_HI:
            self.slot_base = (self.slot_base & 0xFFFF_FFFF) | value << 32
        elif address == REG_PRP_LIST_BASE_LO:
            self.prp_list_base = (self.prp_list_base & ~0xFFFF_FFFF) | (value & 0xFFFC_0000)
        elif address == REG_PRP_LIST_BASE_HI:
            self.prp_list_base = (self.prp_list_base & 0xFFFF_FFFF) | value << 32
        elif address == REG_QP_COMMAND:
            self.qp_command = value & 0x1FFF
            self._qp_access()
        elif address == REG_QP_DATA_LO:
            self.qp_data = (self.qp_data & ~0xFFFF_FFFF) | value
        elif address == REG_QP_DATA_HI:
            self.qp_data = (self.qp_data & 0xFFFF_FFFF) | (value & 0x1_FFFF) << 32
        else:
            index = (address - REG_LSQ_CONFIG) // 4
            if address % 4 or not 0 <= index < self.num_lsq:
                return True
            self.lsq[index].depth = value & 0x7FF
            self.lsq[index].enable = bool(value >> 15 & 1)
            self._build()
        return False

    # REGISTER RING
    def ring_frame(self, header, data=0):
        """Returns the (header, data) frame that leaves on ring_out for one arriving frame."""
        hops = field(header, 0, 8)
        if field(header, 9, 1):
            return header, data
        if hops:
            return header - 1, data
        address = field(header, 12, 12)
        if field(header, 8, 1):
            error = self.write_register(address, data)
            data = 0
        else:
            data, error = self.read_register(address)
        return header | 1 << 9 | error << 10, data
