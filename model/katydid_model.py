"""Katydid-TDC reference model, from discriminator edges to readout words."""

from dataclasses import dataclass, field

CUT_WIDTH = 0xFFFFF
CAPTURE_LAG = 192
QUEUE_WORDS = 128
COUNTER_MAX = 0xFFFF
MARKER_WIRE = 12

# Latencies of the cycle model. The specification fixes the stage order but
# not every register, so the safety checks below keep a margin around them.
PENDING_READY = 2
ENQUEUE_DELAY = 4
PAIR_DELAY = 1
WATERMARK_DELAY = 10
ROUND_CYCLES = 4
WORD_CYCLES = 6
OUT_FIFO_DEPTH = 16


def sext16(word):
    word &= 0xFFFF
    return word - 0x10000 if word & 0x8000 else word


def saturate(count):
    return min(count, COUNTER_MAX)


def pack_record(wire, level, lead, width):
    return ((wire & 0xF) << 44) | ((level & 3) << 42) | ((lead & 0x3FFFFF) << 20) | (width & 0xFFFFF)


def unpack_record(word):
    return (word >> 44) & 0xF, (word >> 42) & 3, (word >> 20) & 0x3FFFFF, word & 0xFFFFF


def record_words(word):
    return [(word >> 32) & 0xFFFF, (word >> 16) & 0xFFFF, word & 0xFFFF]


@dataclass
class Config:
    modulus: int = 10692
    offset: int = 0
    age_limit: int = 4096
    order_depth: int = 2
    # calibration words per slice, keyed by SRAM address {ld[2:0], fine[4:0]}
    cal: list = field(default_factory=lambda: [dict() for _ in range(6)])


@dataclass
class Report:
    """One corner block report: raw coarse is tfree of the cycle after the transition."""
    cycle: int
    fine: int
    disc: int
    rising: bool


@dataclass
class Edge:
    time: int
    threshold: int
    rising: bool
    raw: tuple
    ready: int = 0


@dataclass
class Record:
    wire: int
    level: int
    lead: int
    width: int
    made: int = 0
    forced: bool = False

    @property
    def slice(self):
        return self.wire // 2


def corner_reports(transitions):
    """Keep only the first transition of each discriminator in each cycle.

    transitions: pad events (tfree cycle, fine, disc, new level), in any order. An event that
    leaves the pad at its level is no transition.
    """
    seen = set()
    level_now = {}
    reports = []
    for cycle, fine, disc, level in sorted(transitions):
        if level_now.get(disc, 0) == level:
            continue
        level_now[disc] = level
        if (cycle, disc) in seen:
            continue
        seen.add((cycle, disc))
        reports.append(Report(cycle, fine, disc, bool(level)))
    return reports


class WireState:
    def __init__(self):
        self.open = [False, False, False]
        self.seen = [False, False, False]
        self.fallen = [False, False, False]
        self.active = False
        self.lead = 0
        self.level = 0

    def reset(self):
        self.__init__()


class PairEngine:
    """Pairing rules of one wire, free time base in T/256 units."""

    def __init__(self, wire):
        self.wire = wire
        self.state = WireState()
        self.errors = 0

    def emit(self, width):
        # an edge older than the lead closes the cluster with width 0
        return Record(self.wire, self.state.level, self.state.lead, max(width, 0))

    def cut_due(self, time):
        return self.state.active and time - self.state.lead >= CUT_WIDTH

    def cut(self):
        record = self.emit(CUT_WIDTH)
        self.state.lead += CUT_WIDTH
        return record

    def step(self, edge):
        """Apply one edge. Returns (record or None, edge consumed)."""
        s = self.state
        k = edge.threshold
        t = edge.time
        if self.cut_due(t):
            return self.cut(), False
        if edge.rising:
            if not s.open[k]:
                if not s.active:
                    # R1: lower thresholds are implied open, only k is seen
                    s.active = True
                    s.lead = t
                    s.level = k + 1
                    s.fallen = [False, False, False]
                    s.seen = [False, False, False]
                    for j in range(k + 1):
                        s.open[j] = True
                    s.seen[k] = True
                    return None, True
                if not s.fallen[k]:
                    s.open[k] = True
                    s.seen[k] = True
                    s.level = max(s.level, k + 1)
                    return None, True
                record = self.emit(t - s.lead)
                s.lead = t
                s.level = k + 1
                s.open[k] = True
                s.seen[k] = True
                s.fallen = [False, False, False]
                return record, True
            if not s.seen[k]:
                # R1a: the implied threshold's own edge, the older time leads
                s.seen[k] = True
                s.lead = min(s.lead, t)
                return None, True
            self.errors += 1
            if k == 0 and s.active:
                record = self.emit(t - s.lead)
                s.lead = t
                s.level = 1
                s.open = [True, False, False]
                s.seen = [True, False, False]
                s.fallen = [False, False, False]
                return record, True
            return None, True
        if not s.open[k]:
            self.errors += 1
            return None, True
        if k > 0:
            s.open[k] = False
            s.seen[k] = False
            s.fallen[k] = True
            return None, True
        record = self.emit(t - s.lead)
        s.active = False
        s.open = [False, False, False]
        s.seen = [False, False, False]
        s.fallen = [False, False, False]
        return record, True


def pair_wire(wire, edges):
    """Records of one wire from its edges in queue order (no timing)."""
    engine = PairEngine(wire)
    records = []
    for edge in edges:
        while True:
            record, consumed = engine.step(edge)
            if record is not None:
                records.append(record)
            if consumed:
                break
    return records, engine


@dataclass
class Boundary:
    tb: int
    value: int
    number: int


class Slice:
    def __init__(self, index, config, chip):
        self.index = index
        self.config = config
        self.chip = chip
        self.pending = [[] for _ in range(6)]
        self.pipeline = []
        self.queue = [[], []]
        self.wire_floor = [None, None]
        self.engines = [PairEngine(2 * index), PairEngine(2 * index + 1)]
        self.out_register = None
        self.order = []
        self.running = False
        self.counts = dict(capture_drop=0, queue_drop=0, age_drop=0, order_forced=0, records=0)
        self.max_pending_seen = 0
        self.max_queue = 0
        self.max_order = 0
        self.made = []
        self.forced_at = []
        self.forced_passed = []
        self.occupancy = []
        self.floor = 0

    def capture(self, cycle, reports):
        for report in reports:
            ld = report.disc - 6 * self.index
            entries = self.pending[ld]
            self.max_pending_seen = max(self.max_pending_seen, len(entries))
            if len(entries) >= 2:
                self.counts["capture_drop"] += 1
                continue
            entries.append((cycle + PENDING_READY, report.cycle + 1, report.fine, ld, report.rising))

    def arbitrate(self, cycle):
        best = None
        for ld in range(6):
            entries = self.pending[ld]
            if entries and entries[0][0] <= cycle:
                key = (entries[0][1], entries[0][2], ld)
                if best is None or key < best[0]:
                    best = (key, ld)
        if best is None:
            return
        ready, coarse, fine, ld, rising = self.pending[best[1]].pop(0)
        word = self.config.cal[self.index].get((ld << 5) | fine)
        if word is None:
            self.chip.problems.add("calibration word not loaded (slice %d, ld %d, bin %d)" % (self.index, ld, fine))
            word = 0
        time = coarse * 256 + sext16(word)
        edge = Edge(time, ld % 3, rising, (coarse, fine, ld))
        self.pipeline.append((cycle + ENQUEUE_DELAY, ld // 3, edge))

    def enqueue(self, cycle):
        while self.pipeline and self.pipeline[0][0] <= cycle:
            _, wire_bit, edge = self.pipeline.pop(0)
            queue = self.queue[wire_bit]
            if len(queue) >= QUEUE_WORDS:
                self.counts["queue_drop"] += 1
                continue
            if not queue:
                self.wire_floor[wire_bit] = edge.time - 256 * 256
            edge.ready = cycle + 1
            queue.append(edge)
            self.max_queue = max(self.max_queue, len(queue))

    def pair_slot(self, cycle, wire_bit):
        if self.out_register is not None:
            return
        engine = self.engines[wire_bit]
        queue = self.queue[wire_bit]
        while queue and queue[0].ready <= cycle:
            edge = queue[0]
            if edge.time < (cycle - self.config.age_limit) * 256:
                queue.pop(0)
                self.counts["age_drop"] += 1
                continue
            record, consumed = engine.step(edge)
            if consumed:
                queue.pop(0)
                self.wire_floor[wire_bit] = edge.time - 256 * 256
            if record is not None:
                record.made = cycle + PAIR_DELAY
                self.out_register = record
            return
        if not queue and engine.state.active:
            if (cycle - CAPTURE_LAG) * 256 - engine.state.lead >= CUT_WIDTH:
                record = engine.cut()
                record.made = cycle + PAIR_DELAY
                self.out_register = record

    def insert(self, cycle):
        record = self.out_register
        if record is None or record.made > cycle:
            return
        if len(self.order) >= self.config.order_depth:
            return
        self.order.append(record)
        self.order.sort(key=lambda r: r.lead)
        self.out_register = None
        self.max_order = max(self.max_order, len(self.order))
        self.made.append(cycle)
        self.occupancy.append((cycle, len(self.order), True))

    def compute_floor(self, cycle):
        floor = (cycle - CAPTURE_LAG) * 256
        for wire_bit in range(2):
            if self.queue[wire_bit] and self.wire_floor[wire_bit] is not None:
                floor = min(floor, self.wire_floor[wire_bit])
            state = self.engines[wire_bit].state
            if state.active:
                floor = min(floor, state.lead)
        if self.out_register is not None:
            floor = min(floor, self.out_register.lead)
        for _, wire_bit, edge in self.pipeline:
            floor = min(floor, edge.time)
        self.floor = floor

    def head(self, watermark):
        if not self.order:
            return None
        head = self.order[0]
        if head.lead < watermark:
            return head, False
        if len(self.order) >= self.config.order_depth and self.out_register is not None:
            return head, True
        return None

    def busy(self):
        return (any(self.pending) or self.pipeline or self.queue[0] or self.queue[1]
                or self.out_register is not None or self.order)


class Chip:
    """Cycle model of one reset segment. Cycle numbers are tfree values."""

    def __init__(self, config):
        self.config = config
        self.slices = [Slice(s, config, self) for s in range(6)]
        self.problems = set()
        self.reports = {}
        self.bunch_loads = {}
        self.run_changes = {}
        self.floors = []
        self.watermark = -(1 << 40)
        self.bunch_count = 0
        self.epoch = 0
        self.current = Boundary(0, 0, 0)
        self.pending_boundaries = []
        self.boundary_log = [Boundary(0, 0, 0)]
        self.bunch_ignored = 0
        self.last_epoch = None
        self.out_fifo = []
        self.round_start = None
        self.round_heads = None
        self.formatter_busy_until = 0
        self.output = []
        self.output_times = []
        self.records_in_order = []
        self.pending_margin = []
        self.retired = []

    # stimulus
    def add_reports(self, reports):
        for report in reports:
            self.reports.setdefault(report.cycle + 1, []).append(report)

    def add_bunch_rst(self, cycle):
        """bunch_rst pad rises inside tfree cycle `cycle`, so the load lands two edges after it is sampled."""
        self.bunch_loads[cycle + 3] = True

    def set_run(self, cycle, mask):
        self.run_changes[cycle] = mask

    # time base
    def time_base(self, cycle):
        if cycle == 0:
            return
        load = self.bunch_loads.get(cycle)
        rolled = self.bunch_count == self.config.modulus - 1
        if load:
            pending = len(self.pending_boundaries)
            self.pending_margin.append((cycle, pending))
            if pending >= 3:
                self.bunch_ignored += 1
                load = False
        if load:
            self.bunch_count = self.config.offset
            self.epoch = (self.epoch + 1) & 0xFFFF
            self.enter(Boundary(cycle, self.config.offset, self.epoch))
        elif rolled:
            self.bunch_count = 0
            self.epoch = (self.epoch + 1) & 0xFFFF
            self.enter(Boundary(cycle, 0, self.epoch))
        else:
            self.bunch_count += 1

    def enter(self, boundary):
        self.pending_boundaries.append(boundary)
        self.boundary_log.append(boundary)

    def retire_upto(self, coarse, cycle):
        while self.pending_boundaries and self.pending_boundaries[0].tb <= coarse:
            self.current = self.pending_boundaries.pop(0)
            self.retired.append((self.current.tb, cycle))

    # root
    def convert(self, record, cycle):
        coarse = record.lead >> 8
        self.retire_upto(coarse, cycle)
        boundary = self.current
        if coarse < boundary.tb:
            self.problems.add("record older than its boundary")
        bunch = (boundary.value + coarse - boundary.tb) & 0x3FFF
        lead = (bunch << 8) | (record.lead & 0xFF)
        words = []
        if self.last_epoch != boundary.number:
            words.append(pack_record(MARKER_WIRE, 0, boundary.value << 8, boundary.number))
            self.last_epoch = boundary.number
        words.append(pack_record(record.wire, record.level, lead, record.width))
        return words

    def merge(self, cycle):
        if self.round_start is not None and cycle == self.round_start + ROUND_CYCLES - 1:
            candidates = [(h[0].lead, s, h) for s, h in enumerate(self.round_heads) if h is not None]
            self.round_start = None
            if candidates:
                _, s, (record, forced) = min(candidates)
                slice_ = self.slices[s]
                slice_.order.remove(record)
                slice_.occupancy.append((cycle, len(slice_.order), False))
                if forced:
                    slice_.counts["order_forced"] += 1
                    slice_.forced_at.append(record.made)
                    record.forced = True
                    # sampled as forced, but the watermark passed it before the pop
                    if record.lead < self.watermark:
                        slice_.forced_passed.append(record.made)
                slice_.counts["records"] += 1
                self.records_in_order.append(record)
                self.out_fifo.extend(self.convert(record, cycle))
            return
        if self.round_start is None and OUT_FIFO_DEPTH - len(self.out_fifo) >= 2:
            heads = [sl.head(self.watermark) for sl in self.slices]
            if any(h is not None for h in heads):
                self.round_start = cycle
                self.round_heads = heads
            else:
                self.retire_upto(self.watermark >> 8, cycle)

    def format(self, cycle):
        if self.out_fifo and cycle >= self.formatter_busy_until and cycle % 2 == 0:
            word = self.out_fifo.pop(0)
            self.output.append(word)
            self.output_times.append(cycle)
            self.formatter_busy_until = cycle + WORD_CYCLES

    def step(self, cycle):
        if cycle in self.run_changes:
            mask = self.run_changes[cycle]
            for s, slice_ in enumerate(self.slices):
                slice_.running = bool(mask >> s & 1)
        self.time_base(cycle)
        reports = self.reports.pop(cycle, None)
        for slice_ in self.slices:
            if reports and slice_.running:
                mine = [r for r in reports if r.disc // 6 == slice_.index]
                if mine:
                    slice_.capture(cycle, mine)
            slice_.arbitrate(cycle)
            slice_.enqueue(cycle)
            slice_.insert(cycle)
            slice_.pair_slot(cycle, cycle & 1)
        self.merge(cycle)
        self.format(cycle)
        for slice_ in self.slices:
            slice_.compute_floor(cycle)
        self.floors.append(min(sl.floor for sl in self.slices))
        if len(self.floors) > WATERMARK_DELAY:
            self.watermark = self.floors.pop(0)

    def quiet(self):
        return (not self.reports and not any(sl.busy() for sl in self.slices)
                and not self.out_fifo and self.round_start is None)

    def run(self, until, drain=True, limit=4_000_000):
        cycle = 0
        while cycle <= until or (drain and not self.quiet() and cycle < limit):
            self.step(cycle)
            cycle += 1
        self.end_cycle = cycle
        return self

    # results
    def counters(self):
        result = []
        for slice_ in self.slices:
            c = slice_.counts
            errors = sum(e.errors for e in slice_.engines)
            result.append([saturate(c["capture_drop"]), saturate(c["queue_drop"]), saturate(c["age_drop"]),
                           saturate(errors), saturate(c["order_forced"]), saturate(c["records"])])
        return result

    def safety(self):
        """Reasons why the record sequence may depend on latencies the specification leaves open."""
        reasons = set(self.problems)
        for slice_ in self.slices:
            s = slice_.index
            if slice_.max_pending_seen >= 2:
                reasons.add("slice %d: a capture found a full pending pair" % s)
            c = slice_.counts
            for name in ("capture_drop", "queue_drop", "age_drop"):
                if c[name]:
                    reasons.add("slice %d: %s" % (s, name))
            for made in slice_.forced_at:
                reasons.add("slice %d: forced exit of a record made at %d" % (s, made))
            if slice_.max_queue > QUEUE_WORDS - 16:
                reasons.add("slice %d: queue near full" % s)
            # a record made while the buffer is full or nearly so could be forced
            for made in slice_.made:
                level = 0
                for cycle, occupancy, _ in slice_.occupancy:
                    if cycle >= made:
                        occupancy -= 1
                    if made - 48 <= cycle <= made + 48:
                        level = max(level, occupancy)
                if level >= self.config.order_depth:
                    reasons.add("slice %d: record made at %d near a full order buffer" % (s, made))
                    break
            leads = {}
            for record in self.records_in_order:
                if record.slice == s:
                    if record.lead in leads:
                        reasons.add("slice %d: equal leads inside one slice" % s)
                    leads[record.lead] = True
        for slice_ in self.slices:
            for engine in slice_.engines:
                if engine.state.active:
                    reasons.add("wire %d: cluster still open at the end" % engine.wire)
        # a load is decided by the number of boundaries still pending
        for cycle, pending in self.pending_margin:
            if pending not in (2, 3):
                continue
            for tb, retired in self.retired:
                if abs(retired - cycle) < 40:
                    reasons.add("bunch_rst at %d close to the retirement of boundary %d" % (cycle, tb))
            for boundary in self.pending_boundaries:
                if boundary.tb < cycle:
                    reasons.add("boundary %d never retired" % boundary.tb)
        return sorted(reasons)


def simulate(config, transitions, run_mask=0x3F, run_from=0, bunch=(), until=None):
    """Run one reset segment. transitions: (tfree cycle, fine, disc, level)."""
    chip = Chip(config)
    chip.add_reports(corner_reports(transitions))
    for cycle in bunch:
        chip.add_bunch_rst(cycle)
    chip.set_run(run_from, run_mask)
    last = max([t[0] for t in transitions] + list(bunch) + [run_from])
    chip.run(until if until is not None else last + 50)
    return chip
