# ============================================================================
# tdic_ref.py : bit-accurate reference model of TDIC
# ============================================================================

import math
from collections import deque, namedtuple
from dataclasses import dataclass, field
from fractions import Fraction

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------
SYMBOLS_PER_FRAME = 204
CLASSES           = 96
BANKS             = 10
BANKS_PER_BRANCH  = 5
BANK_ROWS         = 2048
ROW_BITS          = 11
ADDRESS_BITS      = 15
RING_SPARE        = 3
LEAD_LIMIT        = 2
VALID_INTERLEAVE  = (0, 1, 2, 4)
HOLD_UNIT         = 64
HOLD_DEFAULT      = 1760
CSI_MAX           = 15
RECIPROCAL_SHIFT  = 16

TRIANGLE = tuple(95 * c - c * (c - 1) // 2 for c in range(CLASSES))

# R(s) = ceil(32768 / s), index 0 unused
RECIPROCAL = (0,) + tuple(-(-32768 // s) for s in range(1, 2 * CSI_MAX + 1))


class ModelError(ValueError):
    pass


class LayoutError(ValueError):
    pass


# ----------------------------------------------------------------------------
# Symbol tags
# ----------------------------------------------------------------------------
def tag_distance(a, b):
    distance = (a - b) % SYMBOLS_PER_FRAME
    if distance >= SYMBOLS_PER_FRAME // 2:
        distance -= SYMBOLS_PER_FRAME
    return distance


def tag_add(tag, count):
    return (tag + count) % SYMBOLS_PER_FRAME


# ----------------------------------------------------------------------------
# Ring layout
# ----------------------------------------------------------------------------
def class_delay(delay_class, interleave):
    return interleave * (CLASSES - 1 - delay_class)


def ring_length(delay_class, interleave):
    return class_delay(delay_class, interleave) + RING_SPARE


def ring_base(delay_class, interleave):
    return interleave * TRIANGLE[delay_class] + RING_SPARE * delay_class


def words_per_branch(interleave):
    return ring_base(CLASSES - 1, interleave) + ring_length(CLASSES - 1, interleave)


def word_location(address, branch, diversity):
    # The address is cut to its port width, as in the lookup registers.
    address &= (1 << ADDRESS_BITS) - 1
    bank = address >> ROW_BITS
    row = address & (BANK_ROWS - 1)
    if diversity:
        bank += BANKS_PER_BRANCH * branch
    return bank, row


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------
@dataclass(frozen=True)
class Config:
    diversity:     bool = True
    branch_select: int  = 0
    mode2:         bool = False
    interleave:    int  = 1
    hold:          int  = HOLD_DEFAULT

    def __post_init__(self):
        if self.branch_select not in (0, 1):
            raise ValueError("branch select must be 0 or 1")
        if not 0 <= self.interleave <= 15:
            raise ValueError("ILEN is a 4-bit field")
        if not 0 <= self.hold <= 0xFFFF:
            raise ValueError("HOLD is a 16-bit field")


def config_valid(config):
    if config.interleave not in VALID_INTERLEAVE:
        return False
    return not (config.diversity and config.interleave == 4)


def hold_cycles(hold):
    return HOLD_UNIT * (hold if hold else 1 << 16)


def branches_of(config):
    if config.diversity:
        return (0, 1)
    return (config.branch_select,)


def check_layout(config, base=ring_base):
    """Map every ring word and raise LayoutError on a shared word or an overflow."""
    problems = []
    owner = {}
    for branch in branches_of(config):
        if config.diversity:
            banks = range(BANKS_PER_BRANCH * branch, BANKS_PER_BRANCH * (branch + 1))
        else:
            banks = range(BANKS)
        for delay_class in range(CLASSES):
            start = base(delay_class, config.interleave)
            for slot in range(ring_length(delay_class, config.interleave)):
                address = start + slot
                location = word_location(address, branch, config.diversity)
                if address >= 1 << ADDRESS_BITS or location[0] not in banks:
                    problems.append(f"branch {branch} class {delay_class} slot {slot}: "
                                    f"address {address} outside its banks")
                elif location in owner:
                    problems.append(f"branch {branch} class {delay_class} slot {slot}: "
                                    f"bank {location[0]} row {location[1]} already "
                                    f"used by class {owner[location]}")
                else:
                    owner[location] = delay_class
    if problems:
        raise LayoutError(f"{len(problems)} layout faults, first: {problems[0]}")
    return len(owner)


# ----------------------------------------------------------------------------
# Cell format
# ----------------------------------------------------------------------------
def signed6(value):
    return value - 64 if value & 0x20 else value


def split_cell(cell):
    return signed6((cell >> 10) & 0x3F), signed6((cell >> 4) & 0x3F), cell & 0xF


def pack_cell(in_phase, quadrature, csi):
    if not (-32 <= in_phase <= 31 and -32 <= quadrature <= 31 and 0 <= csi <= CSI_MAX):
        raise ModelError(f"cell out of range: I={in_phase} Q={quadrature} CSI={csi}")
    return ((in_phase & 0x3F) << 10) | ((quadrature & 0x3F) << 4) | csi


def cells_per_beat(mode2):
    return 2 if mode2 else 4


def word_cells(word, mode2):
    return [(word >> (16 * k)) & 0xFFFF for k in range(cells_per_beat(mode2))]


def cells_word(cells):
    word = 0
    for k, cell in enumerate(cells):
        word |= cell << (16 * k)
    return word


def mask_word(word, mode2):
    return word & 0xFFFFFFFF if mode2 else word


# ----------------------------------------------------------------------------
# Rounded division
# ----------------------------------------------------------------------------
def divide_table(numerator, divisor):
    magnitude = abs(numerator)
    quotient = ((2 * magnitude + divisor) * RECIPROCAL[divisor]) >> RECIPROCAL_SHIFT
    return -quotient if numerator < 0 else quotient


def divide_exact(numerator, divisor):
    quotient = math.floor(Fraction(abs(numerator), divisor) + Fraction(1, 2))
    return -quotient if numerator < 0 else quotient


# ----------------------------------------------------------------------------
# Combine
# ----------------------------------------------------------------------------
def combine_cell(cell0, cell1, weight0=True, weight1=True, exact=False):
    in0, quad0, csi0 = split_cell(cell0)
    in1, quad1, csi1 = split_cell(cell1)
    if not weight0:
        csi0 = 0
    if not weight1:
        csi1 = 0
    total = csi0 + csi1
    if total == 0:
        return 0

    divide = divide_exact if exact else divide_table
    in_phase = divide(csi0 * in0 + csi1 * in1, total)
    quadrature = divide(csi0 * quad0 + csi1 * quad1, total)
    return pack_cell(in_phase, quadrature, min(CSI_MAX, total))


def combine_word(word0, word1, mode2, weight0=True, weight1=True, exact=False):
    cells = [combine_cell(cell0, cell1, weight0, weight1, exact)
             for cell0, cell1 in zip(word_cells(word0, mode2), word_cells(word1, mode2))]
    return cells_word(cells)


def combine_word_both(word0, word1, mode2, weight0=True, weight1=True):
    """Return the combined word by reciprocal table and by exact division."""
    return (combine_word(word0, word1, mode2, weight0, weight1, exact=False),
            combine_word(word0, word1, mode2, weight0, weight1, exact=True))


# ----------------------------------------------------------------------------
# Events and results
# ----------------------------------------------------------------------------
Beat       = namedtuple("Beat", "cycle branch delay_class symbol data")
HoldExpiry = namedtuple("HoldExpiry", "cycle branch")
Disable    = namedtuple("Disable", "cycle")
Output     = namedtuple("Output", "delay_class symbol data")
MonitorResult = namedtuple("MonitorResult", "mean symbol count")


@dataclass
class Status:
    cfg_err: bool = False
    lost:    list = field(default_factory=lambda: [False, False])
    skip:    list = field(default_factory=lambda: [False, False])
    tag_err: list = field(default_factory=lambda: [False, False])

    def flags(self):
        return {"CFG_ERR":  self.cfg_err,
                "LOST0":    self.lost[0],
                "LOST1":    self.lost[1],
                "SKIP0":    self.skip[0],
                "SKIP1":    self.skip[1],
                "TAG_ERR0": self.tag_err[0],
                "TAG_ERR1": self.tag_err[1]}


@dataclass
class Result:
    outputs: list
    status:  Status
    monitor: tuple


Candidate = namedtuple("Candidate", "delay_class symbol data real")


# ----------------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------------
class TdicModel:
    """One enabled period, starting from cleared banks."""

    def __init__(self, config, lanes=4, exact=False):
        if lanes not in (2, 3, 4):
            raise ValueError("LANES is 2, 3 or 4")
        self.config = config
        self.lanes = lanes
        self.exact = exact
        self.status = Status(cfg_err=not config_valid(config))
        self.enabled = not self.status.cfg_err
        self.outputs = []
        self.monitor = ([], [])
        self.monitor_sum = [None, None]

        # bank contents after the clear
        self.memory = [[0] * BANK_ROWS for _ in range(BANKS)]

        # input buffers and start alignment
        self.buffers = (deque(), deque())
        self.first_tag = [None, None]
        self.start_tag = [None, None]
        self.aligned = [False, False]
        self.start = None

        # pointer table
        self.tags = [[0] * CLASSES, [0] * CLASSES]
        self.write_slot = [[0] * CLASSES, [0] * CLASSES]
        self.read_slot = [0] * CLASSES

        self.lost = None
        self.lead_stalled = [False, False]
        self.last_read_cycle = None
        self.cycle = 0

    # ------------------------------------------------------------------------
    # Event input
    # ------------------------------------------------------------------------
    def feed(self, event):
        if event.cycle < self.cycle - 1:
            raise ModelError(f"event at cycle {event.cycle} after cycle {self.cycle - 1}")
        self.advance(event.cycle)

        if isinstance(event, Beat):
            self.accept(event)
        elif isinstance(event, HoldExpiry):
            self.expire(event.branch)
        elif isinstance(event, Disable):
            self.enabled = False
            for buffer in self.buffers:
                buffer.clear()
        else:
            raise ModelError(f"unknown event {event!r}")

    def accept(self, beat):
        if beat.branch not in (0, 1):
            raise ModelError(f"no branch {beat.branch}")
        if not (0 <= beat.symbol < 256 and 0 <= beat.delay_class < 128
                and 0 <= beat.data < 1 << 64):
            raise ModelError(f"beat does not fit the port: {beat!r}")
        if not self.enabled or beat.branch not in branches_of(self.config):
            raise ModelError(f"beat accepted while its input is not ready: {beat!r}")

        # beats of a lost branch are taken and dropped
        if beat.branch == self.lost:
            return
        self.buffers[beat.branch].append(beat)

    def advance(self, cycle):
        # lookup cycles before and including the event cycle; an idle lookup stays idle
        while self.cycle <= cycle:
            busy = self.step()
            self.cycle += 1
            if not busy:
                self.cycle = max(self.cycle, cycle + 1)

    def finish(self):
        idle_cycles = 0
        while idle_cycles < 2:
            idle_cycles = 0 if self.step() else idle_cycles + 1
            self.cycle += 1
        return Result(self.outputs, self.status, self.monitor)

    def run(self, events):
        for event in events:
            self.feed(event)
        return self.finish()

    # ------------------------------------------------------------------------
    # Lost branch
    # ------------------------------------------------------------------------
    def live_branches(self):
        return tuple(b for b in branches_of(self.config) if b != self.lost)

    def paired(self):
        return self.config.diversity and self.lost is None

    def expire(self, branch):
        if not (self.enabled and self.paired()):
            raise ModelError("hold expiry without two live branches")
        other = 1 - branch
        waiting = (self.start is None and self.start_tag[other] is not None
                   and self.start_tag[branch] is None)
        if not (waiting or self.lead_stalled[other]):
            raise ModelError(f"hold expiry of branch {branch} while branch {other} "
                             "is neither stalled nor waiting at start")

        self.lost = branch
        self.status.lost[branch] = True
        self.buffers[branch].clear()
        self.lead_stalled = [False, False]
        if self.start is None:
            return

        # drain the pairs the lost branch will never complete
        live = other
        for distance in (1, 2):
            for delay_class in range(CLASSES):
                if tag_distance(self.tags[live][delay_class], self.tags[branch][delay_class]) >= distance:
                    self.read(delay_class, tag_add(self.tags[branch][delay_class], distance))

    # ------------------------------------------------------------------------
    # Lookup cycle
    # ------------------------------------------------------------------------
    def step(self):
        if not self.enabled:
            return False
        if self.start is None:
            return self.step_start()
        return self.step_run()

    def beat_valid(self, branch, beat):
        if beat.symbol < SYMBOLS_PER_FRAME and beat.delay_class < CLASSES:
            return True
        self.status.tag_err[branch] = True
        self.buffers[branch].popleft()
        return False

    def step_start(self):
        busy = False
        for branch in self.live_branches():
            buffer = self.buffers[branch]
            if not buffer or self.start_tag[branch] is not None:
                continue
            busy = True
            beat = buffer[0]
            if not self.beat_valid(branch, beat):
                continue
            if self.first_tag[branch] is None:
                self.first_tag[branch] = beat.symbol
                buffer.popleft()
            elif beat.symbol == self.first_tag[branch]:
                buffer.popleft()
            else:
                self.start_tag[branch] = beat.symbol

        # start symbol
        live = self.live_branches()
        if all(self.start_tag[b] is not None for b in live):
            if len(live) == 2:
                first, second = self.start_tag
                self.start = first if tag_distance(first, second) >= 0 else second
            else:
                self.start = self.start_tag[live[0]]
            for delay_class in range(CLASSES):
                for branch in (0, 1):
                    self.tags[branch][delay_class] = tag_add(self.start, -1)
                    self.write_slot[branch][delay_class] = 0
                self.read_slot[delay_class] = RING_SPARE % ring_length(delay_class, self.config.interleave)
            busy = True
        return busy

    def step_run(self):
        busy = False
        candidates = {}

        # classify the head beat of each branch
        for branch in self.live_branches():
            buffer = self.buffers[branch]
            if not buffer:
                continue
            beat = buffer[0]
            if not self.beat_valid(branch, beat):
                busy = True
                continue
            if not self.aligned[branch]:
                if tag_distance(beat.symbol, self.start) < 0:
                    buffer.popleft()
                    busy = True
                    continue
                self.aligned[branch] = True

            delay_class = beat.delay_class
            last = self.tags[branch][delay_class]
            delta = (beat.symbol - last) % SYMBOLS_PER_FRAME
            if delta == 1:
                candidates[branch] = Candidate(delay_class, beat.symbol,
                                               mask_word(beat.data, self.config.mode2), True)
            elif delta in (2, 3):
                candidates[branch] = Candidate(delay_class, tag_add(last, 1), 0, False)
            else:
                self.status.tag_err[branch] = True
                buffer.popleft()
                busy = True

        # lead limit and read requests
        writes = []
        read_class = None
        self.lead_stalled = [False, False]
        for branch, candidate in sorted(candidates.items()):
            delay_class = candidate.delay_class
            makes_read = True
            if self.paired():
                other = candidates.get(1 - branch)
                same_class = int(other is not None and other.delay_class == delay_class)
                lead = tag_distance(self.tags[0][delay_class], self.tags[1][delay_class])
                if branch == 0:
                    allowed = lead + 1 - same_class <= LEAD_LIMIT
                    makes_read = bool(same_class) or lead < 0
                else:
                    allowed = lead - 1 + same_class >= -LEAD_LIMIT
                    makes_read = bool(same_class) or lead > 0
                if not allowed:
                    self.lead_stalled[branch] = True
                    continue

            if makes_read:
                spaced = (self.lanes == 4 or self.last_read_cycle is None
                          or self.cycle - self.last_read_cycle >= 2)
                # One read per cycle: branch 1 waits when branch 0 reads another class.
                if not spaced or (read_class is not None and read_class != delay_class):
                    busy = True
                    continue
                read_class = delay_class
            writes.append((branch, candidate))

        # ring writes, then the read sees them
        for branch, candidate in writes:
            self.write(branch, candidate)
            busy = True
        if read_class is not None:
            if self.paired():
                first = self.tags[0][read_class]
                second = self.tags[1][read_class]
                symbol = second if tag_distance(first, second) >= 0 else first
            else:
                symbol = self.tags[self.live_branches()[0]][read_class]
            self.read(read_class, symbol)
        return busy

    # ------------------------------------------------------------------------
    # Ring access
    # ------------------------------------------------------------------------
    def write(self, branch, candidate):
        delay_class = candidate.delay_class
        interleave = self.config.interleave
        slot = self.write_slot[branch][delay_class]
        bank, row = word_location(ring_base(delay_class, interleave) + slot,
                                  branch, self.config.diversity)
        self.memory[bank][row] = candidate.data
        self.write_slot[branch][delay_class] = (slot + 1) % ring_length(delay_class, interleave)
        self.tags[branch][delay_class] = candidate.symbol

        if candidate.real:
            self.buffers[branch].popleft()
            self.count_csi(branch, candidate.symbol, candidate.data)
        else:
            self.status.skip[branch] = True

    def read(self, delay_class, symbol):
        interleave = self.config.interleave
        slot = self.read_slot[delay_class]
        address = ring_base(delay_class, interleave) + slot
        self.read_slot[delay_class] = (slot + 1) % ring_length(delay_class, interleave)
        self.last_read_cycle = self.cycle

        mode2 = self.config.mode2
        if self.config.diversity:
            words = [self.memory[bank][row]
                     for bank, row in (word_location(address, b, True) for b in (0, 1))]
            data = combine_word(words[0], words[1], mode2,
                                weight0=self.lost != 0, weight1=self.lost != 1,
                                exact=self.exact)
        else:
            bank, row = word_location(address, self.config.branch_select, False)
            data = mask_word(self.memory[bank][row], mode2)
        self.outputs.append(Output(delay_class, symbol, data))

    # ------------------------------------------------------------------------
    # CSI monitor
    # ------------------------------------------------------------------------
    def count_csi(self, branch, symbol, data):
        cells = word_cells(data, self.config.mode2)
        csi = sum(cell & 0xF for cell in cells)
        current = self.monitor_sum[branch]
        if current is not None and current[0] != symbol:
            total, count = current[1], current[2]
            self.monitor[branch].append(MonitorResult(16 * total // count, current[0], count))
            current = None
        if current is None:
            self.monitor_sum[branch] = [symbol, csi, len(cells)]
        else:
            current[1] += csi
            current[2] += len(cells)


def run_model(config, events, lanes=4, exact=False):
    return TdicModel(config, lanes, exact).run(events)


# ----------------------------------------------------------------------------
# Core reset release
# ----------------------------------------------------------------------------
# CLK_FR edges per step with ENABLE set, a valid configuration and full rate
RELEASE_STEPS = (("core reset synchronizer",                   2),
                 ("enable synchronizer",                       2),
                 ("configuration copied",                      1),
                 ("configuration checked, bank clear started", 1),
                 ("rows issued to every bank",                 BANK_ROWS),
                 ("bank clear ended",                          1),
                 ("pairing started",                           1),
                 ("ready port registers loaded",               1))


def first_ready_edge():
    """Edge at which a beat can first be taken, edge 1 being the first to sample core_rst_n high."""
    return sum(edges for _, edges in RELEASE_STEPS) + 1


# ----------------------------------------------------------------------------
# STATUS.ACTIVE after a disable
# ----------------------------------------------------------------------------
def earliest_active_low(last_out_edge, core_period, hclk_edges):
    """First HCLK edge whose data phase may read ACTIVE as 0, after the last out_valid cycle ends."""
    fall = last_out_edge + core_period
    later = sorted(edge for edge in hclk_edges if edge > fall)
    if len(later) < 2:
        raise ModelError("too few HCLK edges after the fall of ACTIVE")
    return later[1]


# ----------------------------------------------------------------------------
# MON0 and MON1 across the two reset domains
# ----------------------------------------------------------------------------
def monitor_word(result):
    return (result.count << 16) | (result.symbol << 8) | result.mean


class MonitorRegister:
    """One monitor, its result toggle and the register that takes its results in HCLK."""

    def __init__(self):
        self.result = 0
        self.toggle = 0
        self.seen = 0
        self.value = 0

    def publish(self, result):
        self.result = monitor_word(result)
        self.toggle ^= 1
        self.settle()

    def core_reset(self):
        self.result = 0
        self.toggle = 0
        self.settle()

    def hclk_reset(self):
        self.seen = 0
        self.value = 0
        self.settle()

    def settle(self):
        if self.toggle != self.seen:
            self.seen = self.toggle
            self.value = self.result

    def read(self):
        return self.value
