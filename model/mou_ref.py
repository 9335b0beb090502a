#!/usr/bin/env python3
import sys
from collections import deque
from contextlib import contextmanager
from dataclasses import dataclass, field

# SIZES

PORTS = 8
CHANNELS = 4
TOKENS = 256
COMPLETION_SLOTS = 128
REORDER_SLOTS = 128
INGRESS_DEPTH = 2
STARVATION_LIMIT = 8
COUNTER_MASK = 0xFFFF_FFFF

# APB REGISTER MAP

ID = 0x000
INTERLEAVE = 0x004
STATUS = 0x008
ISSUED = 0x010
LOADS_ISSUED = 0x014
RESPONSES = 0x018
TOKEN_MESSAGES = 0x01C
TOKEN_ERRORS = 0x020
RESPONSE_ERRORS = 0x024
MASK_ERRORS = 0x028
ERROR_CAPTURE = 0x02C

ID_VALUE = 0x4D4F_5501
INTERLEAVE_RESET = 6
INTERLEAVE_MIN = 3
INTERLEAVE_MAX = 38

STATUS_INTERLEAVE_PENDING = 1 << 0
STATUS_CONFIG_VALID = 1 << 1
STATUS_TOKEN_ERROR = 1 << 4
STATUS_RESPONSE_ERROR = 1 << 5
STATUS_MASK_ERROR = 1 << 6
STATUS_STICKY = STATUS_TOKEN_ERROR | STATUS_RESPONSE_ERROR | STATUS_MASK_ERROR

# ERROR_CAPTURE fields, release 1.1
CAPTURE_VALID = 1 << 31
CLASS_TOKEN = 1
CLASS_RESPONSE = 2
CLASS_MASK = 3
SOURCE_RELEASE = 2
DETAIL_FREE_SLOT = 1 << 15

STICKY_OF_CLASS = {
    CLASS_TOKEN: STATUS_TOKEN_ERROR,
    CLASS_RESPONSE: STATUS_RESPONSE_ERROR,
    CLASS_MASK: STATUS_MASK_ERROR,
}

COUNTER_OFFSETS = {
    ISSUED: "issued",
    LOADS_ISSUED: "loads_issued",
    RESPONSES: "responses",
    TOKEN_MESSAGES: "token_messages",
    TOKEN_ERRORS: "token_errors",
    RESPONSE_ERRORS: "response_errors",
    MASK_ERRORS: "mask_errors",
}


class ProtocolError(Exception):
    """An input that the interface does not allow in the current state."""


# LOAD MASKS

def mask_shape(mask):
    """Size in bytes and byte offset of a legal load mask, or None."""
    for size in (1, 2, 4, 8):
        lanes = (1 << size) - 1
        for offset in range(0, 8, size):
            if mask == lanes << offset:
                return size, offset
    return None


def size_code(size):
    return {1: 0, 2: 1, 4: 2, 8: 3}[size]


def align(data, size, offset):
    return (data >> (8 * offset)) & ((1 << (8 * size)) - 1)


# SCOREBOARD

class Scoreboard:
    def __init__(self):
        self.present = [False] * TOKENS
        self.failed = []

    def update(self, sets, consumes):
        """Apply one cycle of sets and consumes, return the number of erroneous sets.

        The positions in sets of the erroneous ones are left in failed.
        """
        errors = 0
        self.failed = []

        consumed = set()
        for token in consumes:
            if token in consumed:
                raise ProtocolError(f"token {token} consumed twice in one cycle")
            if not self.present[token]:
                raise ProtocolError(f"token {token} consumed while absent")
            consumed.add(token)

        landed = set()
        for position, token in enumerate(sets):
            if token in landed or (self.present[token] and token not in consumed):
                errors += 1
                self.failed.append(position)
                continue
            landed.add(token)

        for token in consumed:
            self.present[token] = False
        for token in landed:
            self.present[token] = True
        return errors


# OPERATIONS

@dataclass
class Operation:
    port: int
    store: bool
    addr: int
    data: int = 0
    mask: int = 0xFF
    wait: int = None
    release: int = None


@dataclass
class ChannelRequest:
    channel: int
    store: bool
    tag: int
    addr: int
    data: int
    mask: int
    release: int = None


@dataclass
class Completion:
    queue: int
    reorder_slot: int
    size: int
    offset: int


@dataclass
class Counters:
    issued: int = 0
    loads_issued: int = 0
    responses: int = 0
    token_messages: int = 0
    token_errors: int = 0
    response_errors: int = 0
    mask_errors: int = 0

    def add(self, name, amount=1):
        setattr(self, name, (getattr(self, name) + amount) & COUNTER_MASK)


@dataclass
class Cycle:
    """Events of one clock cycle, applied together at its end."""
    sets: list = field(default_factory=list)        # (source, token)
    consumes: list = field(default_factory=list)
    errors: list = field(default_factory=list)      # (class, source, detail)
    status_clear: int = 0
    capture_clear: bool = False


@dataclass
class ErrorCapture:
    valid: bool = False
    error_class: int = 0
    source: int = 0
    detail: int = 0

    def word(self):
        return (int(self.valid) << 31) | (self.error_class << 28) | (self.source << 24) | self.detail

    def update(self, errors, clear):
        """One edge: the clear acts first, so an error of its cycle is kept."""
        if self.valid and not clear:
            return
        self.valid = self.valid and not clear
        if errors:
            self.error_class, self.source, self.detail = min(errors)
            self.valid = True


@dataclass
class ReorderBuffer:
    head: int = 0
    tail: int = 0
    used: int = 0
    results: dict = field(default_factory=dict)


# ARBITER

@dataclass
class Arbiter:
    """Grant order of one channel: woken heads first, round robin inside each class."""
    woken_pointer: int = 0
    plain_pointer: int = 0
    starvation_count: int = 0

    @staticmethod
    def _round_robin(ports, pointer):
        for step in range(PORTS):
            port = (pointer + step) % PORTS
            if port in ports:
                return port
        return None

    def select(self, woken, plain):
        """Grant one of the eligible heads, given as sets of woken and plain ports, or None."""
        woken_winner = self._round_robin(woken, self.woken_pointer)
        plain_winner = self._round_robin(plain, self.plain_pointer)
        forced = self.starvation_count == STARVATION_LIMIT and plain_winner is not None

        if woken_winner is not None and not forced:
            self.woken_pointer = (woken_winner + 1) % PORTS
            if plain:
                self.starvation_count += 1
            return woken_winner

        if plain_winner is None:
            return None
        self.plain_pointer = (plain_winner + 1) % PORTS
        self.starvation_count = 0

        # The woken head passed by a forced grant goes next, so later woken heads cannot pass it.
        if woken_winner is not None:
            self.woken_pointer = woken_winner
        return plain_winner


# UNIT

class Mou:
    """The unit at transaction level. Each call is a cycle of its own unless made inside cycle().

    error_capture selects release 1.1, which adds ERROR_CAPTURE. Release 1.0 is the default.
    """

    def __init__(self, ingress_depth=INGRESS_DEPTH, error_capture=False):
        self.ingress_depth = ingress_depth
        self.error_capture = error_capture
        self.reset()

    def reset(self):
        self.queues = [deque() for _ in range(PORTS)]
        self.scoreboard = Scoreboard()
        self.channels = [deque() for _ in range(CHANNELS)]
        self.arbiters = [Arbiter() for _ in range(CHANNELS)]
        self.completion = [dict() for _ in range(CHANNELS)]
        self.reorder = [ReorderBuffer() for _ in range(PORTS)]
        self.counters = Counters()
        self.sticky = 0
        self.interleave = INTERLEAVE_RESET
        self.interleave_register = INTERLEAVE_RESET
        self.interleave_pending = False
        self.capture = ErrorCapture()
        self.open_cycle = None

    def apb_reset(self):
        """presetn alone: the APB side reloads INTERLEAVE from the core, and the core keeps its state."""

    # cycles

    @contextmanager
    def cycle(self):
        """Calls made inside fall in one cycle: token sets and consumes land together at its end."""
        if self.open_cycle is not None:
            yield
            return
        events = Cycle()
        self.open_cycle = events
        try:
            yield
        finally:
            # A reset inside the cycle drops its events.
            if self.open_cycle is events:
                self.open_cycle = None
                self._end_cycle(events)

    def _end_cycle(self, events):
        events.sets.sort(key=lambda item: item[0])
        errors = self.scoreboard.update([token for _, token in events.sets], events.consumes)
        self.counters.add("token_errors", errors)
        for position in self.scoreboard.failed:
            source, token = events.sets[position]
            events.errors.append((CLASS_TOKEN, source, token))

        # An error in the cycle of a clear is kept.
        self.sticky &= ~events.status_clear
        for error_class, _, _ in events.errors:
            self.sticky |= STICKY_OF_CLASS[error_class]
        if self.error_capture:
            self.capture.update(events.errors, events.capture_clear)

    def _record_error(self, error_class, source, detail):
        with self.cycle():
            self.open_cycle.errors.append((error_class, source, detail))

    # configuration

    def channel_of(self, addr):
        return (addr >> self.interleave) & (CHANNELS - 1)

    def empty(self):
        return (all(not queue for queue in self.queues)
                and all(not channel for channel in self.channels)
                and all(not bank for bank in self.completion))

    def _apply_interleave(self):
        if self.interleave_pending and self.empty():
            self.interleave = self.interleave_register
            self.interleave_pending = False

    # request side

    def request_ready(self, port):
        return not self.interleave_pending and len(self.queues[port]) < self.ingress_depth

    def submit(self, port, store, addr, data=0, mask=0xFF, wait=None, release=None):
        if not self.request_ready(port):
            raise ProtocolError(f"request on port {port} while ready is low")
        for token in (wait, release):
            if token is not None and not 0 <= token < TOKENS:
                raise ProtocolError(f"token {token} out of range")
        operation = Operation(port, store, addr & ((1 << 40) - 1), data & ((1 << 64) - 1),
                              mask & 0xFF, wait, release)
        self.queues[port].append(operation)
        return operation

    def token_message(self, token, port=0):
        self.counters.add("token_messages")
        self._set_tokens([(port, token)])

    def _set_tokens(self, sets, consumes=()):
        """Sets are (source, token): token port 0 or 1, or SOURCE_RELEASE + channel."""
        with self.cycle():
            self.open_cycle.sets.extend(sets)
            self.open_cycle.consumes.extend(consumes)

    # issue

    def head(self, port):
        return self.queues[port][0] if self.queues[port] else None

    def _slots_free(self, port, operation):
        if operation.store:
            return True
        bank = self.completion[self.channel_of(operation.addr)]
        return len(bank) < COMPLETION_SLOTS and self.reorder[port].used < REORDER_SLOTS

    def eligible(self, port):
        operation = self.head(port)
        if operation is None or not self._slots_free(port, operation):
            return False
        if operation.wait is None:
            return True
        if not self.scoreboard.present[operation.wait]:
            return False
        for lower in range(port):
            other = self.head(lower)
            if other is not None and other.wait == operation.wait:
                return False
        return True

    def woken(self, port):
        """A waiting head is woken once its token is present, however it got there."""
        operation = self.head(port)
        return operation is not None and operation.wait is not None

    def select(self):
        """One select edge: grant at most one eligible head per channel, return the requests."""
        candidates = [(set(), set()) for _ in range(CHANNELS)]
        for port in range(PORTS):
            if self.eligible(port):
                woken, plain = candidates[self.channel_of(self.head(port).addr)]
                (woken if self.woken(port) else plain).add(port)

        grants = []
        for channel, (woken, plain) in enumerate(candidates):
            port = self.arbiters[channel].select(woken, plain)
            if port is not None:
                grants.append(port)
        with self.cycle():
            return [self.issue(port) for port in grants]

    def issue(self, port, slot=None):
        """Grant the head of a port, return the request it puts on its channel."""
        if not self.eligible(port):
            raise ProtocolError(f"head of port {port} is not eligible")
        operation = self.queues[port].popleft()
        channel = self.channel_of(operation.addr)

        if operation.wait is not None:
            self._set_tokens([], [operation.wait])

        if operation.store:
            request = ChannelRequest(channel, True, 0, operation.addr, operation.data,
                                     operation.mask, operation.release)
        else:
            request = self._issue_load(port, operation, channel, slot)

        self.channels[channel].append(request)
        return request

    def _issue_load(self, port, operation, channel, slot):
        bank = self.completion[channel]
        if slot is None:
            slot = min(set(range(COMPLETION_SLOTS)) - set(bank))
        if slot in bank or not 0 <= slot < COMPLETION_SLOTS:
            raise ProtocolError(f"completion slot {slot} of bank {channel} is not free")

        shape = mask_shape(operation.mask)
        mask = operation.mask
        if shape is None:
            shape = (8, 0)
            mask = 0xFF
            self.counters.add("mask_errors")
            self._record_error(CLASS_MASK, channel, (port << 8) | operation.mask)
        size, offset = shape

        reorder = self.reorder[port]
        bank[slot] = Completion(port, reorder.tail, size, offset)
        reorder.tail = (reorder.tail + 1) % REORDER_SLOTS
        reorder.used += 1
        return ChannelRequest(channel, False, slot, operation.addr, 0, mask, operation.release)

    # channel side

    def accept(self, channel):
        """The channel takes its oldest request, whose release then sets its token."""
        if not self.channels[channel]:
            raise ProtocolError(f"channel {channel} has no request to accept")
        request = self.channels[channel].popleft()
        self.counters.add("issued")
        if not request.store:
            self.counters.add("loads_issued")
        if request.release is not None:
            self._set_tokens([(SOURCE_RELEASE + channel, request.release)])
        self._apply_interleave()
        return request

    def respond(self, channel, tag, data):
        """A response, return False when it is dropped as an error."""
        bank = self.completion[channel]
        slot = tag & 0x7F
        if tag >> 7 != 0 or slot not in bank:
            self.counters.add("response_errors")
            free_slot = DETAIL_FREE_SLOT if tag >> 7 == 0 else 0
            self._record_error(CLASS_RESPONSE, channel, free_slot | (tag & 0x3FF))
            return False
        entry = bank.pop(slot)
        result = align(data & ((1 << 64) - 1), entry.size, entry.offset)
        self.reorder[entry.queue].results[entry.reorder_slot] = result
        self._apply_interleave()
        return True

    def drain(self, port):
        """Next load result of a consumer port in issue order, or None."""
        reorder = self.reorder[port]
        if reorder.head not in reorder.results:
            return None
        result = reorder.results.pop(reorder.head)
        reorder.head = (reorder.head + 1) % REORDER_SLOTS
        reorder.used -= 1
        self.counters.add("responses")
        return result

    # APB

    def status(self):
        value = self.sticky | STATUS_CONFIG_VALID
        if self.interleave_pending:
            value |= STATUS_INTERLEAVE_PENDING
        return value

    def apb_read(self, offset):
        """Return (prdata, pslverr)."""
        if offset == ID:
            return ID_VALUE, False
        if offset == INTERLEAVE:
            return self.interleave_register, False
        if offset == STATUS:
            return self.status(), False
        if offset in COUNTER_OFFSETS:
            return getattr(self.counters, COUNTER_OFFSETS[offset]), False
        if offset == ERROR_CAPTURE and self.error_capture:
            return self.capture.word(), False
        return 0, True

    def apb_write(self, offset, value):
        """Return pslverr."""
        if offset == INTERLEAVE:
            shift = value & 0x3F
            if not INTERLEAVE_MIN <= value <= INTERLEAVE_MAX:
                return True
            self.interleave_register = shift
            self.interleave_pending = True
            self._apply_interleave()
            return False
        if offset == STATUS:
            with self.cycle():
                self.open_cycle.status_clear |= value & STATUS_STICKY
            return False
        if offset == ERROR_CAPTURE and self.error_capture:
            if value & CAPTURE_VALID:
                with self.cycle():
                    self.open_cycle.capture_clear = True
            return False
        return True


# SELF-TEST

def self_test():
    mou = Mou()

    # store releases token 5, the load waits on it
    mou.submit(0, True, 0x1040, data=0x1122_3344_5566_7788, release=5)
    mou.submit(1, False, 0x1040, mask=0x0C, wait=5)
    assert not mou.eligible(1)
    store = mou.issue(0)
    assert store.channel == 1 and store.tag == 0
    assert not mou.eligible(1)
    mou.accept(1)
    assert mou.eligible(1)
    load = mou.issue(1)
    assert load.channel == 1 and load.mask == 0x0C and load.data == 0
    assert not mou.scoreboard.present[5]

    # response aligned to the right and drained
    mou.accept(1)
    assert mou.respond(1, load.tag, 0x1122_3344_5566_7788)
    assert mou.drain(1) == 0x5566
    assert mou.drain(1) is None

    # errors
    mou.token_message(9)
    mou.token_message(9)
    assert not mou.respond(2, 0x080, 0)
    assert mou.apb_read(TOKEN_ERRORS) == (1, False)
    assert mou.apb_read(RESPONSE_ERRORS) == (1, False)
    assert mou.apb_read(STATUS)[0] & STATUS_STICKY == STATUS_TOKEN_ERROR | STATUS_RESPONSE_ERROR
    mou.apb_write(STATUS, STATUS_TOKEN_ERROR)
    assert mou.apb_read(STATUS)[0] & STATUS_STICKY == STATUS_RESPONSE_ERROR

    # counters
    assert mou.apb_read(ISSUED) == (2, False)
    assert mou.apb_read(LOADS_ISSUED) == (1, False)
    assert mou.apb_read(RESPONSES) == (1, False)
    assert mou.apb_read(TOKEN_MESSAGES) == (2, False)
    assert mou.apb_read(0x00C) == (0, True)

    print("mou_ref self-test passed")
    return 0


if __name__ == "__main__":
    sys.exit(self_test())
