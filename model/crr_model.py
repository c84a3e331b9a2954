# Grouse-CRR reference model

import struct
from collections import deque
from dataclasses import dataclass, field

KIND_REQUEST = 0
KIND_CONFIG_WRITE = 1
KIND_CONFIG_READ = 2
KIND_RESERVED = 3

PACKET_BEATS = {
    KIND_REQUEST: 8,
    KIND_CONFIG_WRITE: 1,
    KIND_CONFIG_READ: 1,
    KIND_RESERVED: 1,
}

# answer status codes
OK = 0
NOT_ARMED = 1
BAD_PEER = 2
SLVERR = 3
DECERR = 4
HOST_RESET = 5
BAD_KIND = 6

STATUS_NAMES = {
    OK: "OK",
    NOT_ARMED: "NOT_ARMED",
    BAD_PEER: "BAD_PEER",
    SLVERR: "SLVERR",
    DECERR: "DECERR",
    HOST_RESET: "HOST_RESET",
    BAD_KIND: "BAD_KIND",
}

# AXI4 read responses
RESP_OKAY = 0
RESP_EXOKAY = 1
RESP_SLVERR = 2
RESP_DECERR = 3

DTYPE_FP64 = 0
DTYPE_INT64 = 1

OPERATOR_SUM = 0
OPERATOR_MIN = 1
OPERATOR_MAX = 2

CANONICAL_NAN = 0x7FF8000000000000
COUNTER_MAX = 0xFFFF
OPERATIONS = 256
HOST_BEATS = 4

MASK64 = (1 << 64) - 1
MASK256 = (1 << 256) - 1
ADDRESS_MASK = (1 << 48) - 1
WORD_A_FIELDS = (0x3 << 58) | (1 << 56) | (0x7F << 48) | ADDRESS_MASK
ARMED_BIT = 1 << 63

SELECT_WORD_A = 0
SELECT_WORD_B = 1
SELECT_COUNTERS = 2


def fp64_is_nan(bits):
    return ((bits >> 52) & 0x7FF) == 0x7FF and (bits & ((1 << 52) - 1)) != 0


def fp64_to_float(bits):
    return struct.unpack("<d", struct.pack("<Q", bits))[0]


def float_to_fp64(value):
    return struct.unpack("<Q", struct.pack("<d", value))[0]


def fp64_add(a, b):
    # Test the bits for NaN because a signalling NaN may be quieted on its way into a float.
    if fp64_is_nan(a) or fp64_is_nan(b):
        return CANONICAL_NAN
    total = fp64_to_float(a) + fp64_to_float(b)
    if total != total:
        return CANONICAL_NAN
    return float_to_fp64(total)


def to_signed64(value):
    value &= MASK64
    return value - (1 << 64) if value >> 63 else value


def int64_reduce(operator, a, b):
    if operator == OPERATOR_SUM:
        return (a + b) & MASK64
    if operator == OPERATOR_MIN:
        return a if to_signed64(a) <= to_signed64(b) else b
    if operator == OPERATOR_MAX:
        return a if to_signed64(a) >= to_signed64(b) else b
    raise ValueError(f"no INT64 operator {operator}")


def reduce_element(dtype, operator, a, b):
    if dtype == DTYPE_FP64:
        if operator != OPERATOR_SUM:
            raise ValueError(f"no FP64 operator {operator}")
        return fp64_add(a, b)
    return int64_reduce(operator, a, b)


def split_elements(beat):
    return [(beat >> (64 * element)) & MASK64 for element in range(4)]


def join_elements(elements):
    beat = 0
    for element, value in enumerate(elements):
        beat |= (value & MASK64) << (64 * element)
    return beat


def reduce_beat(dtype, operator, peer_beat, host_beat):
    pairs = zip(split_elements(peer_beat), split_elements(host_beat))
    return join_elements(reduce_element(dtype, operator, a, b) for a, b in pairs)


@dataclass
class Beat:
    data: int
    meta: int
    last: bool
    status: int


@dataclass
class Answer:
    beats: list
    meta_mask: int = MASK64

    @property
    def status(self):
        return self.beats[-1].status

    @property
    def meta(self):
        return self.beats[0].meta


@dataclass
class ContextState:
    armed: bool
    word_a: int
    word_a_mask: int
    word_b: int | None


@dataclass
class _Context:
    fields: int = 0
    written: bool = False
    armed: bool = False
    bitmap: int | None = None

    @property
    def peer_count(self):
        return (self.fields >> 48) & 0x7F

    @property
    def dtype(self):
        return (self.fields >> 56) & 1

    @property
    def operator(self):
        return (self.fields >> 58) & 0x3

    @property
    def address(self):
        return self.fields & ADDRESS_MASK


@dataclass
class _Slot:
    answer: Answer | None = None


@dataclass
class _Read:
    slot: _Slot
    meta: int
    address: int
    dtype: int
    operator: int
    operands: list
    host: list = field(default_factory=list)


def _single_beat(meta, status, data=0):
    return Answer([Beat(data, meta, True, status)])


class CrrModel:
    """Packet-level model of Grouse-CRR.

    Packets are given whole and in order of their first beats. Host beats are given with
    host_beat() as they enter the reduction array, to the oldest read still outstanding, and
    a read with fewer than four beats when host_reset_begin() is called keeps only those.
    Answers come out of take_answers() in order, up to the first one still waiting for host data.
    """

    def __init__(self):
        self._contexts = [_Context() for _ in range(OPERATIONS)]
        self._slots = deque()
        self._outstanding = []
        self.reads = []
        self.host_in_reset = False
        self.duplicates = 0
        self.rejects = 0
        self.invalid_writes = 0
        self.framing_errors = 0

    # packets

    def packet(self, meta, data=None, last=None, framing_error=None, host_in_reset=None):
        """Process one packet. last is the rx_last of each beat, framing_error overrides it,
        and host_in_reset=True marks a request whose decision fell inside a host reset."""
        kind = (meta >> 62) & 0x3
        beats = PACKET_BEATS[kind]
        data = [0] * beats if data is None else list(data)
        if len(data) != beats:
            raise ValueError(f"kind {kind} takes {beats} beats, got {len(data)}")

        if framing_error is None:
            framing_error = last is not None and list(map(bool, last)) != [i == beats - 1 for i in range(beats)]

        if kind == KIND_REQUEST:
            self._request(meta, data, self.host_in_reset if host_in_reset is None else host_in_reset)
        elif kind == KIND_CONFIG_WRITE:
            self._config_write(meta, data[0])
        elif kind == KIND_CONFIG_READ:
            self._config_read(meta)
        else:
            self._answer(_single_beat(meta, BAD_KIND))

        # count the framing error after the packet, so a counter read leaves out its own
        if framing_error:
            self.framing_errors = self._count(self.framing_errors)

    def _request(self, meta, data, host_in_reset):
        context = self._contexts[(meta >> 48) & 0xFF]
        peer = (meta >> 40) & 0x3F

        # check in order
        if not context.armed:
            self.rejects = self._count(self.rejects)
            self._answer(_single_beat(meta, NOT_ARMED))
            return
        if peer >= context.peer_count:
            self.rejects = self._count(self.rejects)
            self._answer(_single_beat(meta, BAD_PEER))
            return
        if (context.bitmap >> peer) & 1:
            self.duplicates = self._count(self.duplicates)
            return
        if host_in_reset:
            self._answer(_single_beat(meta, HOST_RESET))
            return

        # accept and issue the host read
        context.bitmap |= 1 << peer
        slot = _Slot()
        self._slots.append(slot)
        self._outstanding.append(_Read(slot, meta, context.address, context.dtype, context.operator, data))
        self.reads.append(context.address)

    def _config_write(self, meta, data):
        context = self._contexts[(meta >> 48) & 0xFF]
        context.fields = data & WORD_A_FIELDS
        context.written = True
        context.bitmap = 0

        valid_operator = context.operator == OPERATOR_SUM or (
            context.dtype == DTYPE_INT64 and context.operator in (OPERATOR_MIN, OPERATOR_MAX))
        context.armed = (context.address & 0xFF) == 0 and context.peer_count <= 64 and valid_operator
        if not context.armed:
            self.invalid_writes = self._count(self.invalid_writes)

    def _config_read(self, meta):
        select = (meta >> 32) & 0x3
        answer = _single_beat(0, OK)
        if select == SELECT_COUNTERS:
            answer.beats[0].meta = self.counter_word()
        elif select in (SELECT_WORD_A, SELECT_WORD_B):
            state = self.context((meta >> 48) & 0xFF)
            if select == SELECT_WORD_A:
                answer.beats[0].meta, answer.meta_mask = state.word_a, state.word_a_mask
            elif state.word_b is None:
                answer.meta_mask = 0
            else:
                answer.beats[0].meta = state.word_b
        self._answer(answer)

    def _answer(self, answer):
        self._slots.append(_Slot(answer))

    @staticmethod
    def _count(value):
        return min(value + 1, COUNTER_MAX)

    # host read data

    def host_beat(self, data, resp=RESP_OKAY):
        if not self._outstanding:
            raise ValueError("host beat with no read outstanding")
        read = self._outstanding[0]
        read.host.append((data, resp))
        if len(read.host) == HOST_BEATS:
            self._outstanding.pop(0)
            self._finish(read)

    def read_result(self, beats, responses=None):
        responses = [RESP_OKAY] * len(beats) if responses is None else responses
        for data, resp in zip(beats, responses, strict=True):
            self.host_beat(data, resp)

    def _finish(self, read):
        if not read.host:
            read.slot.answer = _single_beat(read.meta, HOST_RESET)
            return

        # reduce the beats that entered the array
        results = [0] * 8
        for k, (data, _) in enumerate(read.host):
            for half in range(2):
                index = 2 * k + half
                host = (data >> (256 * half)) & MASK256
                results[index] = reduce_beat(read.dtype, read.operator, read.operands[index], host)

        responses = [resp for _, resp in read.host]
        if len(read.host) < HOST_BEATS:
            status = HOST_RESET
        elif RESP_DECERR in responses:
            status = DECERR
        elif RESP_SLVERR in responses:
            status = SLVERR
        else:
            status = OK

        beats = [Beat(data, read.meta, False, 0) for data in results]
        beats[-1].last = True
        beats[-1].status = status
        read.slot.answer = Answer(beats)

    # resets

    def host_reset_begin(self):
        for read in self._outstanding:
            self._finish(read)
        self._outstanding = []
        self.host_in_reset = True

    def host_reset_end(self):
        self.host_in_reset = False

    def host_reset(self):
        self.host_reset_begin()
        self.host_reset_end()

    def core_reset(self):
        """Answers not yet taken are lost, and so is the data of every read outstanding, which
        the block discards. Take the answers that left the block before calling."""
        for context in self._contexts:
            context.armed = False
        self._slots = deque()
        self._outstanding = []
        self.duplicates = 0
        self.rejects = 0
        self.invalid_writes = 0
        self.framing_errors = 0

    # results

    def take_answers(self):
        done = []
        while self._slots and self._slots[0].answer is not None:
            done.append(self._slots.popleft().answer)
        return done

    @property
    def waiting(self):
        return len(self._slots)

    @property
    def outstanding_reads(self):
        return len(self._outstanding)

    def context(self, operation):
        context = self._contexts[operation]
        word_a = context.fields | (ARMED_BIT if context.armed else 0)
        word_a_mask = MASK64 if context.written else ARMED_BIT
        return ContextState(context.armed, word_a, word_a_mask, context.bitmap)

    def counter_word(self):
        return (self.duplicates
                | self.rejects << 16
                | self.invalid_writes << 32
                | self.framing_errors << 48)
