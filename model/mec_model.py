"""Transaction-level reference model of the multi-echo cluster consolidator."""

from dataclasses import dataclass, field

BEAMS = 256
PLANES = 3
LABEL_NONE = 511
CACHE_ENTRIES = 32
BANKS = 2
REDIRECT_ENTRIES = 32
WRITE_QUEUE_ENTRIES = 16

SURFACE = 0
VEGETATION = 1
RAIN = 2
NONE = 3

SUPPORT = 0
MULTIPLICITY = 1
RATIO = 2
PULSE = 3

# neighbours as (column offset from the centre, beam offset)
CAUSAL = [(-1, -1), (-1, 0), (-1, 1), (0, -1)]
ALL_8 = [(-1, -1), (-1, 0), (-1, 1), (0, -1), (0, 1), (1, -1), (1, 0), (1, 1)]
ALL_4 = [(-1, 0), (0, -1), (0, 1), (1, 0)]
CAUSAL_4 = [(-1, 0), (0, -1)]


def parity(label):
    return bin(label).count("1") & 1


def count_access(accesses, label):
    """One access of a label's bank under both mappings: label bit 0, which the specification's K uses,
    and the parity of the label's nine bits, which release 1.1 of the design uses."""
    bit0, by_parity = accesses
    bit0[label & 1] += 1
    by_parity[parity(label)] += 1


def bank_credit(waiting, accesses, allowance):
    """Cycles that an ideal accumulator with two single-port banks must add to the column: each bank
    serves one access a cycle, and at most one access for each cache entry may wait past the column.
    Gives the credit and the accesses still waiting."""
    cycles = BEAMS + allowance
    excess = [waiting[bank] + accesses[bank] - cycles for bank in range(BANKS)]
    credit = 0
    while sum(max(0, value - credit) for value in excess) > CACHE_ENTRIES:
        credit += 1
    return credit, [max(0, value - credit) for value in excess]


def make_return(range_, intensity, pulse, valid=True, saturated=False):
    if not valid:
        return 0
    flags = 1 | (2 if saturated else 0)
    return ((range_ & 0xFFFF)
            | (intensity & 0xFFF) << 16
            | (pulse & 0xFF) << 28
            | flags << 36)


def is_valid(word):
    return (word >> 36) & 1 == 1


def range_of(word):
    return word & 0xFFFF


def intensity_of(word):
    return (word >> 16) & 0xFFF


def pulse_of(word):
    return (word >> 28) & 0xFF


EMPTY_BEAM = (0, 0, 0)


@dataclass
class Config:
    gate_base: int = 8
    gate_slope: int = 64
    node_feature: list = field(default_factory=lambda: [SUPPORT, MULTIPLICITY, PULSE, RATIO,
                                                        PULSE, RATIO, MULTIPLICITY])
    node_threshold: list = field(default_factory=lambda: [4, 2, 24, 1024, 24, 2048, 3])
    leaf_class: list = field(default_factory=lambda: [RAIN, SURFACE, RAIN, VEGETATION,
                                                      SURFACE, SURFACE, VEGETATION, VEGETATION])

    def gate(self, range_):
        return min(0xFFFF, self.gate_base + ((range_ * self.gate_slope) >> 12))

    def registers(self):
        """(address, value) pairs in the order the bench writes them."""
        words = [(0x010, (self.gate_base & 0xFFFF) | (self.gate_slope & 0xFFF) << 16)]
        for node in range(7):
            words.append((0x014 + 4 * node,
                          (self.node_threshold[node] & 0xFFF) | (self.node_feature[node] & 3) << 12))
        leaves = 0
        for leaf in range(8):
            leaves |= (self.leaf_class[leaf] & 3) << (2 * leaf)
        words.append((0x030, leaves))
        return words


def linked(config, a, b):
    if not (is_valid(a) and is_valid(b)):
        return False
    ra = range_of(a)
    rb = range_of(b)
    return abs(ra - rb) <= max(config.gate(ra), config.gate(rb))


def classify(config, beam, plane, support):
    word = beam[plane]
    if not is_valid(word):
        return NONE
    multiplicity = sum(1 for other in beam if is_valid(other))
    max_intensity = max(intensity_of(other) for other in beam if is_valid(other))
    node = 0
    for _ in range(3):
        feature = config.node_feature[node]
        threshold = config.node_threshold[node]
        if feature == SUPPORT:
            right = support >= threshold
        elif feature == MULTIPLICITY:
            right = multiplicity >= threshold
        elif feature == RATIO:
            right = intensity_of(word) * 4096 >= threshold * max_intensity
        else:
            right = pulse_of(word) >= threshold
        node = 2 * node + (2 if right else 1)
    value = config.leaf_class[node - 7]
    return RAIN if value == 3 else value


def saturate(value, bits):
    return min(value, (1 << bits) - 1)


@dataclass
class Record:
    surface: int = 0
    vegetation: int = 0
    beam_min: int = 255
    beam_max: int = 0
    column_first: int = 0xFFF
    column_last: int = 0
    range_min: int = 0xFFFF
    range_max: int = 0
    intensity: int = 0

    def add(self, class_code, beam, column, word):
        if class_code == SURFACE:
            self.surface += 1
        else:
            self.vegetation += 1
        self.beam_min = min(self.beam_min, beam)
        self.beam_max = max(self.beam_max, beam)
        self.column_first = min(self.column_first, column)
        self.column_last = max(self.column_last, column)
        self.range_min = min(self.range_min, range_of(word))
        self.range_max = max(self.range_max, range_of(word))
        self.intensity += intensity_of(word)

    def combine(self, other):
        self.surface += other.surface
        self.vegetation += other.vegetation
        self.beam_min = min(self.beam_min, other.beam_min)
        self.beam_max = max(self.beam_max, other.beam_max)
        self.column_first = min(self.column_first, other.column_first)
        self.column_last = max(self.column_last, other.column_last)
        self.range_min = min(self.range_min, other.range_min)
        self.range_max = max(self.range_max, other.range_max)
        self.intensity += other.intensity

    def word(self):
        # the sums are held exactly here and saturated once, which equals saturating every add
        return (saturate(self.surface, 16)
                | saturate(self.vegetation, 16) << 16
                | self.beam_min << 32
                | self.beam_max << 40
                | self.column_first << 48
                | self.column_last << 60
                | self.range_min << 72
                | self.range_max << 88
                | saturate(self.intensity, 24) << 104)


@dataclass
class Group:
    returns: list            # planes of the centre beam in this group
    priors: list             # component ids met, in order of first meeting
    new_id: int = 0
    exhausted: bool = False


@dataclass
class LabeledBeam:
    column: int
    beam: int
    data: tuple
    classes: list
    support: list
    group_of: list           # group index per plane, 3 when the return takes label 511
    groups: list
    frame_first: bool
    frame_last: bool
    source: int              # index of the echo beat that carried it, -1 for padding


@dataclass
class Frame:
    columns: list            # list of columns, each a list of 256 (first, strongest, last) words
    config: int
    sources: list            # per column, per beam: echo beat index or -1
    idle_before: bool = False


@dataclass
class ColumnStats:
    allowance: int = 0
    unions: int = 0
    misses: int = 0
    lost_finds: int = 0
    three_lost_beams: int = 0
    bank_accesses: list = field(default_factory=lambda: [0] * BANKS)
    bank_credit: int = 0
    parity_accesses: list = field(default_factory=lambda: [0] * BANKS)
    parity_credit: int = 0
    queue_full: int = 0
    third_reads: int = 0
    walk_hops: int = 0


class Labeler:
    """Connected components across columns of a frame, with the counts of the stall rule.

    Component ids are the model's own: a new group takes a fresh id, a merged group keeps the
    smallest id of the components it joins. Label numbers are modeled only for the accumulator
    cache and for exhaustion: the lowest free label is taken, a closed label is free two columns
    after its close and a lost label two columns after its union. A beam that finds no free label
    takes the lowest closed label still on its way back, because the design waits for it.
    """

    def __init__(self, connectivity=8):
        self.connectivity = connectivity
        self.next_id = 1
        self.free = set(range(LABEL_NONE))
        self.pending_free = []          # (column sequence when free, label)
        self.returning = set()          # closed labels not yet free
        self.cache = []                 # labels, most recently used last
        self.sequence = 0               # centre columns labeled so far
        self.closes = []                # (sequence, component id, record word)
        self.column_stats = []
        self.beam_stats = []            # (sequence, beam, unions, misses, lost labels read)
        self.exhausted = 0
        self.bank_waiting = [0] * BANKS
        self.parity_waiting = [0] * BANKS
        self.close_reads = ([0] * BANKS, [0] * BANKS)
        self.redirect = {}              # lost label -> winner label
        self.redirect_order = []        # keys in replacement order
        self.table_parent = {}          # lost label -> label it lost to
        self.write_queue = []           # table words waiting, oldest first
        self.resolved_ahead = set()

    def _redirect_insert(self, label, winner):
        if label not in self.redirect:
            self.redirect_order.append(label)
            if len(self.redirect_order) > REDIRECT_ENTRIES:
                del self.redirect[self.redirect_order.pop(0)]
        self.redirect[label] = winner

    def _redirect_remove(self, label):
        if label in self.redirect:
            del self.redirect[label]
            self.redirect_order.remove(label)

    def _queue_unions(self, losers):
        """Write queue of the union-find table: words of the beam's losers go in, one leaves a cycle.
        Gives the cycles that the beam waits for a free entry."""
        stalls = 0
        words = []
        for loser in losers:
            word = loser >> 2
            if word in words or word in self.write_queue[1:]:
                continue
            words.append(word)
        while len(self.write_queue) + len(words) > WRITE_QUEUE_ENTRIES:
            self.write_queue.pop(0)
            stalls += 1
        self.write_queue += words
        self.write_queue = self.write_queue[1:]
        return stalls

    def _resolve_reads(self, lost, live_labels):
        """Lost labels of the left column in plane order: table reads beyond the second and walk hops."""
        reads = []
        hops = 0
        for label in lost:
            if label in self.redirect:
                continue
            reads.append(label)
            parent = self.table_parent.get(label)
            while parent is not None and parent not in live_labels and parent not in self.redirect:
                hops += 1
                parent = self.table_parent.get(parent)
        inserted = [label for label in reads if label not in self.resolved_ahead]
        if inserted:
            root = inserted[0]
            while root in self.table_parent and root not in live_labels:
                root = self.table_parent[root]
            self._redirect_insert(inserted[0], root)
        self.resolved_ahead = set(reads)
        return max(0, len(reads) - 2), hops

    def _allocate(self):
        if not self.free:
            if not self.returning:
                return None
            label = min(self.returning)
            self.returning.remove(label)
            self.pending_free = [(when, other) for when, other in self.pending_free if other != label]
            return label
        label = min(self.free)
        self.free.remove(label)
        return label

    def _touch(self, label, new, accesses):
        miss = 0
        if label in self.cache:
            self.cache.remove(label)
        elif not new:
            miss = 1
            count_access(accesses, label)
        self.cache.append(label)
        if len(self.cache) > CACHE_ENTRIES:
            # every cached record has been updated, so each victim is written back
            count_access(accesses, self.cache.pop(0))
        return miss

    def idle(self):
        """The bench waited for the pipeline to drain, so every closed or lost label is free."""
        for _, label in self.pending_free:
            self._free(label)
        self.pending_free = []
        self.bank_waiting = [0] * BANKS
        self.parity_waiting = [0] * BANKS
        self.close_reads = ([0] * BANKS, [0] * BANKS)
        self.write_queue = []
        self.resolved_ahead = set()

    def _free(self, label):
        self.free.add(label)
        self.returning.discard(label)
        self._redirect_remove(label)
        self.table_parent.pop(label, None)

    def _release(self):
        keep = []
        for when, label in self.pending_free:
            if when <= self.sequence:
                self._free(label)
            else:
                keep.append((when, label))
        self.pending_free = keep

    def label_frame(self, frame, configs):
        config = configs[frame.config]
        columns = frame.columns
        count = len(columns)
        neighbours = ALL_8 if self.connectivity == 8 else ALL_4
        causal = CAUSAL if self.connectivity == 8 else CAUSAL_4

        def at(column, beam):
            if column < 0 or column >= count or beam < 0 or beam >= BEAMS:
                return EMPTY_BEAM
            return columns[column][beam]

        component = {}      # (column, beam, plane) -> component id at labeling time
        written = {}        # (column, beam, plane) -> label written to the slot
        parent = {}         # component id -> id it merged into
        label_of = {}       # live component id -> model label
        record_of = {}      # live component id -> Record
        last_member = {}    # live component id -> last column with a member
        output = []

        def find(identifier):
            while identifier in parent:
                identifier = parent[identifier]
            return identifier

        for column in range(count):
            self._release()
            stats = ColumnStats()
            # the closes found after the column before are made in this column's time
            stats.bank_accesses = list(self.close_reads[0])
            stats.parity_accesses = list(self.close_reads[1])
            close_reads = ([0] * BANKS, [0] * BANKS)
            for beam in range(BEAMS):
                centre = at(column, beam)
                support = []
                for plane in range(PLANES):
                    total = 0
                    for dc, db in neighbours:
                        other = at(column + dc, beam + db)
                        for q in range(PLANES):
                            if linked(config, centre[plane], other[q]):
                                total += 1
                    support.append(total)
                classes = [classify(config, centre, plane, support[plane]) for plane in range(PLANES)]

                # groups of the beam through the roots they meet
                met = []
                lost_reads = set()
                lost_order = []
                for plane in range(PLANES):
                    roots = []
                    if classes[plane] in (SURFACE, VEGETATION):
                        for dc, db in causal:
                            for q in range(PLANES):
                                key = (column + dc, beam + db, q)
                                if key not in component:
                                    continue
                                if not linked(config, centre[plane], at(column + dc, beam + db)[q]):
                                    continue
                                root = find(component[key])
                                if root not in roots:
                                    roots.append(root)
                                if dc == -1 and written[key] != label_of[root]:
                                    lost_reads.add(written[key])
                                    lost_order.append((q, written[key]))
                    met.append(roots)
                groups = []
                group_of = [3, 3, 3]
                for plane in range(PLANES):
                    if classes[plane] not in (SURFACE, VEGETATION):
                        continue
                    joined = None
                    for index, group in enumerate(groups):
                        if set(group.priors) & set(met[plane]):
                            joined = index
                            break
                    if joined is None:
                        groups.append(Group(returns=[plane], priors=list(met[plane])))
                        group_of[plane] = len(groups) - 1
                    else:
                        group = groups[joined]
                        group.returns.append(plane)
                        for root in met[plane]:
                            if root not in group.priors:
                                group.priors.append(root)
                        group_of[plane] = joined
                # a return can bridge two groups formed earlier in the beam
                changed = True
                while changed:
                    changed = False
                    for first in range(len(groups)):
                        for second in range(first + 1, len(groups)):
                            if set(groups[first].priors) & set(groups[second].priors):
                                groups[first].returns += groups[second].returns
                                for root in groups[second].priors:
                                    if root not in groups[first].priors:
                                        groups[first].priors.append(root)
                                del groups[second]
                                changed = True
                                break
                        if changed:
                            break
                for index, group in enumerate(groups):
                    group.returns.sort()
                    for plane in group.returns:
                        group_of[plane] = index

                unions = 0
                touched = []
                losers = []
                accesses = (stats.bank_accesses, stats.parity_accesses)
                live_labels = set(label_of.values())
                third, hops = self._resolve_reads(
                    [label for _, label in sorted(set(lost_order))], live_labels)
                for group in groups:
                    if not group.priors:
                        label = self._allocate()
                        if label is None:
                            # a group without roots is a single return
                            group.exhausted = True
                            self.exhausted += len(group.returns)
                            continue
                        group.new_id = self.next_id
                        self.next_id += 1
                        label_of[group.new_id] = label
                        record_of[group.new_id] = Record()
                        touched.append((label, True))
                    else:
                        winner = min(group.priors, key=lambda root: label_of[root])
                        group.new_id = min(group.priors)
                        winner_label = label_of[winner]
                        for root in group.priors:
                            if root == group.new_id:
                                continue
                            parent[root] = group.new_id
                        merged = Record()
                        last = 0
                        for root in group.priors:
                            merged.combine(record_of.pop(root))
                            last = max(last, last_member.pop(root, column))
                            if label_of[root] != winner_label:
                                loser = label_of[root]
                                if loser in self.cache:
                                    self.cache.remove(loser)
                                else:
                                    count_access(accesses, loser)
                                self.pending_free.append((self.sequence + 2, loser))
                                self.table_parent[loser] = winner_label
                                for key, value in self.redirect.items():
                                    if value == loser:
                                        self.redirect[key] = winner_label
                                self._redirect_insert(loser, winner_label)
                                losers.append(loser)
                            del label_of[root]
                        unions += len(group.priors) - 1
                        label_of[group.new_id] = winner_label
                        record_of[group.new_id] = merged
                        last_member[group.new_id] = last
                        touched.append((winner_label, False))
                    for plane in group.returns:
                        record_of[group.new_id].add(classes[plane], beam, column, centre[plane])
                    last_member[group.new_id] = column
                for group in groups:
                    for plane in group.returns:
                        if not group.exhausted:
                            component[(column, beam, plane)] = group.new_id
                            written[(column, beam, plane)] = label_of[group.new_id]

                misses = 0
                for label, new in touched:
                    misses += self._touch(label, new, accesses)
                stats.queue_full += self._queue_unions(losers)
                stats.third_reads += third
                stats.walk_hops += hops
                self.beam_stats.append((self.sequence, beam, unions, misses, len(lost_reads)))
                stats.unions += unions
                stats.misses += misses
                stats.allowance += max(0, unions - 2) + max(0, misses - 2)
                stats.lost_finds += len(lost_reads)
                if len(lost_reads) >= 3:
                    stats.three_lost_beams += 1

                output.append(LabeledBeam(
                    column=column, beam=beam, data=centre, classes=classes, support=support,
                    group_of=group_of, groups=groups,
                    frame_first=(column == 0 and beam == 0),
                    frame_last=(column == count - 1 and beam == BEAMS - 1),
                    source=frame.sources[column][beam]))

            # close the components with no member in this column
            closing = [identifier for identifier in label_of
                       if last_member.get(identifier, column) < column or column == count - 1]
            for identifier in sorted(closing):
                label = label_of.pop(identifier)
                self.closes.append((self.sequence, identifier, record_of.pop(identifier).word()))
                last_member.pop(identifier, None)
                if label in self.cache:
                    self.cache.remove(label)
                else:
                    count_access(close_reads, label)
                self.pending_free.append((self.sequence + 2, label))
                self.returning.add(label)
            stats.bank_credit, self.bank_waiting = bank_credit(
                self.bank_waiting, stats.bank_accesses, stats.allowance)
            stats.parity_credit, self.parity_waiting = bank_credit(
                self.parity_waiting, stats.parity_accesses, stats.allowance)
            self.close_reads = close_reads
            self.column_stats.append(stats)
            self.sequence += 1
        return output


class Ingest:
    """Framing of the echo beat stream: hunting, misplaced markers and padding."""

    def __init__(self):
        self.frames = []
        self.framing_errors = 0
        self.dropped = 0
        self._open = None

    def _start(self, config, idle_before):
        self._open = Frame(columns=[[]], config=config, sources=[[]], idle_before=idle_before)

    def _store(self, data, source):
        frame = self._open
        if len(frame.columns[-1]) == BEAMS:
            frame.columns.append([])
            frame.sources.append([])
        frame.columns[-1].append(data)
        frame.sources[-1].append(source)

    def _end(self, pad):
        frame = self._open
        if pad:
            while len(frame.columns[-1]) < BEAMS:
                frame.columns[-1].append(EMPTY_BEAM)
                frame.sources[-1].append(-1)
        self.frames.append(frame)
        self._open = None

    def beat(self, data, sof, eof, config, source, idle_before=False):
        if self._open is None:
            if not sof:
                self.dropped += 1
                return
            self._start(config, idle_before)
        elif sof:
            self.framing_errors += 1
            full = len(self._open.columns[-1]) == BEAMS
            self._end(pad=not full)
            self._start(config, idle_before)
        self._store(data, source)
        beam = len(self._open.columns[-1]) - 1
        if eof:
            if beam != BEAMS - 1:
                self.framing_errors += 1
            self._end(pad=True)
