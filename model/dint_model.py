from dataclasses import dataclass, field

# CODE SIZES

INFORMATION_BITS = 14400
PARITY_BITS = 1800
CODEWORD_BITS = 16200
GROUP_BITS = 360
INFORMATION_GROUPS = 40
GROUPS = 45
LANES = 72
STRIDE = 5
WORDS = 225
SOFT_BIT_WIDTH = 6
WORD_BITS = 432
MAX_COUNT = 14
PROFILES = 16

SHORTENED_VALUE = 31
PUNCTURED_VALUE = 0


# HEADER RULES

def header_error(shortened, punctured):
    if shortened < 0 or shortened > INFORMATION_BITS:
        return True
    if punctured < 0 or punctured > PARITY_BITS:
        return True
    return shortened == INFORMATION_BITS and punctured == PARITY_BITS


def transmitted_bits(shortened, punctured):
    return CODEWORD_BITS - shortened - punctured


def information_end(shortened):
    return INFORMATION_BITS - shortened


def parity_end(punctured):
    return CODEWORD_BITS - punctured


# POSITION MAPPING

def position_of(index, shortened):
    information = information_end(shortened)
    if index < information:
        return index
    return INFORMATION_BITS + index - information


def restore_value(position, shortened, punctured):
    if position < INFORMATION_BITS:
        if position >= information_end(shortened):
            return SHORTENED_VALUE
        return None
    if position >= parity_end(punctured):
        return PUNCTURED_VALUE
    return None


# DECODER WORD LAYOUT

def word_position(word, lane):
    group, offset = divmod(word, STRIDE)
    return GROUP_BITS * group + STRIDE * lane + offset


def word_positions(word):
    return [word_position(word, lane) for lane in range(LANES)]


def restore_threshold(word, shortened, punctured):
    """Return the first restored lane of a word (LANES if none) and the value put there."""
    group, offset = divmod(word, STRIDE)
    if group < INFORMATION_GROUPS:
        boundary = information_end(shortened)
        value = SHORTENED_VALUE
    else:
        boundary = parity_end(punctured)
        value = PUNCTURED_VALUE
    base = GROUP_BITS * group + offset
    lane = -(-(boundary - base) // STRIDE)
    return min(LANES, max(0, lane)), value


def word_has_received_lane(word, shortened, punctured):
    lane, _ = restore_threshold(word, shortened, punctured)
    return lane > 0


def pack_word(values):
    word = 0
    for lane, value in enumerate(values):
        word |= (value & 0x3F) << (SOFT_BIT_WIDTH * lane)
    return word


def unpack_word(word):
    values = []
    for lane in range(LANES):
        field_value = (word >> (SOFT_BIT_WIDTH * lane)) & 0x3F
        values.append(field_value - 64 if field_value >= 32 else field_value)
    return values


# CODEWORD ASSEMBLY

def codeword_positions(soft_bits, shortened, punctured):
    if len(soft_bits) != transmitted_bits(shortened, punctured):
        raise ValueError("soft bit count does not match the header")
    positions = [None] * CODEWORD_BITS
    for index, value in enumerate(soft_bits):
        positions[position_of(index, shortened)] = value
    for position in range(CODEWORD_BITS):
        if positions[position] is None:
            positions[position] = restore_value(position, shortened, punctured)
    return positions


def codeword_words(soft_bits, shortened, punctured):
    positions = codeword_positions(soft_bits, shortened, punctured)
    return [pack_word([positions[p] for p in word_positions(word)]) for word in range(WORDS)]


# CHUNKS AND GROUPS PER BEAT

def group_last_positions(shortened, punctured):
    """Map every group that holds a transmitted bit to its last transmitted position."""
    last = {}
    for group in range(GROUPS):
        start = GROUP_BITS * group
        end = information_end(shortened) if group < INFORMATION_GROUPS else parity_end(punctured)
        if start < end:
            last[group] = min(start + GROUP_BITS, end) - 1
    return last


def beat_chunks(start, count, shortened, punctured):
    """Chunks of five positions that a beat completes or flushes, by first position."""
    information = information_end(shortened)
    total = transmitted_bits(shortened, punctured)
    chunks = []
    for index in range(start, start + count):
        position = position_of(index, shortened)
        if position % STRIDE == STRIDE - 1 or index == information - 1 or index == total - 1:
            chunks.append(position - position % STRIDE)
    return chunks


def beat_groups(start, count, shortened, punctured):
    """Groups whose last transmitted position arrives in a beat."""
    last = group_last_positions(shortened, punctured)
    positions = {position_of(index, shortened) for index in range(start, start + count)}
    return [group for group in sorted(last) if last[group] in positions]


def beat_touched_groups(start, count, shortened, punctured):
    positions = [position_of(index, shortened) for index in range(start, start + count)]
    return sorted({position // GROUP_BITS for position in positions})


@dataclass
class BeatTrace:
    start: int
    count: int
    chunks: list
    groups: list
    touched: list


def beat_trace(counts, shortened, punctured):
    trace = []
    start = 0
    for count in counts:
        trace.append(BeatTrace(start, count,
                               beat_chunks(start, count, shortened, punctured),
                               beat_groups(start, count, shortened, punctured),
                               beat_touched_groups(start, count, shortened, punctured)))
        start += count
    if start != transmitted_bits(shortened, punctured):
        raise ValueError("beat counts do not cover the codeword")
    return trace


# CHANNEL INPUT ITEMS

@dataclass(frozen=True)
class Header:
    profile: int
    shortened: int
    punctured: int


@dataclass(frozen=True)
class Data:
    values: tuple
    count: int = None

    @property
    def beat_count(self):
        return len(self.values) if self.count is None else self.count


@dataclass(frozen=True)
class Enable:
    value: bool


@dataclass(frozen=True)
class Mask:
    value: int


@dataclass(frozen=True)
class Reset:
    pass


# CHANNEL OUTPUTS

STORED = "stored"
DROPPED = "dropped"
ERRORED = "errored"

ERROR_HEADER_RANGE = 1
ERROR_COUNT_RANGE = 2
ERROR_OVERRUN = 3
ERROR_HEADER_INSIDE = 4
ERROR_STRAY = 5


@dataclass
class Codeword:
    profile: int
    shortened: int
    punctured: int
    words: list
    index: int                                   # input item that committed it


@dataclass
class Event:
    index: int
    kind: str
    error: int = 0


@dataclass
class OpenCodeword:
    header: Header
    filtered: bool
    soft_bits: list = field(default_factory=list)

    @property
    def remaining(self):
        return transmitted_bits(self.header.shortened, self.header.punctured) - len(self.soft_bits)


# CHANNEL MODEL

class Channel:
    """Untimed model of one partition, from accepted beats to committed codewords and status pulses."""

    def __init__(self, enable=True, mask=0xFFFF):
        self.enabled = enable
        self.mask = mask
        self.hunting = True
        self.open = None
        self.codewords = []
        self.events = []
        self.counters = {STORED: 0, DROPPED: 0, ERRORED: 0}
        self.index = 0

    def apply(self, item):
        if isinstance(item, Header):
            self._header(item)
        elif isinstance(item, Data):
            self._data(item)
        elif isinstance(item, Enable):
            self._enable(item.value)
        elif isinstance(item, Mask):
            self.mask = item.value
        elif isinstance(item, Reset):
            self._reset()
        else:
            raise TypeError(f"unknown channel item {item!r}")
        self.index += 1

    def _event(self, kind, error=0):
        self.events.append(Event(self.index, kind, error))
        self.counters[kind] += 1

    def _error(self, error, hunt):
        self._event(ERRORED, error)
        self.open = None
        self.hunting = hunt

    def _header(self, header):
        if not self.enabled:
            raise ValueError("a disabled channel accepts no beat")

        # open codeword
        if self.open is not None:
            self._error(ERROR_HEADER_INSIDE, hunt=False)

        # new codeword
        self.hunting = False
        if header_error(header.shortened, header.punctured):
            self._error(ERROR_HEADER_RANGE, hunt=True)
            return
        filtered = not (self.mask >> header.profile) & 1
        if filtered:
            self._event(DROPPED)
        self.open = OpenCodeword(header, filtered)

    def _data(self, data):
        if not self.enabled:
            raise ValueError("a disabled channel accepts no beat")
        count = data.beat_count

        # checks
        if self.hunting:
            return
        if self.open is None:
            self._error(ERROR_STRAY, hunt=True)
            return
        if count == 0 or count > MAX_COUNT:
            self._error(ERROR_COUNT_RANGE, hunt=True)
            return
        if count > self.open.remaining:
            self._error(ERROR_OVERRUN, hunt=True)
            return

        # accept
        self.open.soft_bits.extend(data.values[:count])
        if self.open.remaining:
            return

        # commit
        header = self.open.header
        if not self.open.filtered:
            words = codeword_words(self.open.soft_bits, header.shortened, header.punctured)
            self.codewords.append(Codeword(header.profile, header.shortened, header.punctured,
                                           words, self.index))
            self._event(STORED)
        self.open = None

    def _enable(self, value):
        if value and not self.enabled:
            self.hunting = True
        if not value and self.enabled and self.open is not None:
            # A filtered codeword was counted as dropped at its header and is not counted again.
            if not self.open.filtered:
                self._event(DROPPED)
            self.open = None
        self.enabled = value

    def _reset(self):
        self.open = None
        self.hunting = True
        self.counters = {STORED: 0, DROPPED: 0, ERRORED: 0}


def run_channel(items, enable=True, mask=0xFFFF):
    channel = Channel(enable, mask)
    for item in items:
        channel.apply(item)
    return channel


# ARBITER MODEL

class Arbiter:
    """Cycle model of the decoder port arbiter.

    A channel holds a port from its grant until the port's first stage accepts the last word
    (closed), and the port is free again when that word is taken at the decoder port (last_taken).
    Inputs of cycle t act from cycle t+1, so a request, a closed port or a freed port given in
    cycle t first counts for the grant of cycle t+1.
    """

    def __init__(self, channels=8, ports=4, depth=2, grants_per_cycle=1):
        self.channels = channels
        self.ports = ports
        self.depth = depth
        self.grants_per_cycle = grants_per_cycle
        self.pending = [0] * channels
        self.owner = [None] * ports
        self.open = [False] * ports
        self.pointer = 0

    def step(self, requests=(), closed=(), last_taken=()):
        grants = []

        # grant
        for _ in range(self.grants_per_cycle):
            free = [port for port in range(self.ports) if self.owner[port] is None]
            if not free:
                break
            channel = self._next_channel()
            if channel is None:
                break
            self.owner[free[0]] = channel
            self.open[free[0]] = True
            self.pending[channel] -= 1
            self.pointer = (channel + 1) % self.channels
            grants.append((free[0], channel))

        # new requests
        for channel in requests:
            if self.pending[channel] == self.depth:
                raise ValueError(f"channel {channel} has more than {self.depth} pending requests")
            self.pending[channel] += 1

        # closed and freed ports
        for port in closed:
            if not self.open[port]:
                raise ValueError(f"port {port} closed while not open")
            self.open[port] = False
        for port in last_taken:
            if self.owner[port] is None:
                raise ValueError(f"last word on port {port}, which is not granted")
            self.owner[port] = None
            self.open[port] = False
        return grants

    def holders(self):
        return {self.owner[port] for port in range(self.ports) if self.open[port]}

    def _next_channel(self):
        holders = self.holders()
        for offset in range(self.channels):
            channel = (self.pointer + offset) % self.channels
            if self.pending[channel] and channel not in holders:
                return channel
        return None


def run_arbiter(cycles, **options):
    """Grants of each cycle for a list of (requests, closed, last_taken) tuples."""
    arbiter = Arbiter(**options)
    return [arbiter.step(*cycle) for cycle in cycles]
