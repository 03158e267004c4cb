#!/usr/bin/env python3
"""Bit-exact reference model of the Rattlesnake-BC engine search and the cluster's packet handling."""

import argparse
import bisect
import os
import signal
import sys

FLOWS = 512
WINDOW = 32
STATE_WORDS = 8
COMMIT_DEPTH = 4
MAX_CALL = 8
CHILDREN = 4
QUEUE_DEPTH = 16
BANK_SLOTS = 16
ONE = 0x8000
METRIC_MAX = 0xFFFFFF
SIGNAL_BEATS = 128
WELL_BEATS = 129
ENGINE_WELL_BEATS = 131
RECORD_BEATS = 321
MASK64 = (1 << 64) - 1

FLAG_SHORT = 0x01
FLAG_LONG = 0x02
FLAG_BUDGET = 0x04
FILLED = 0x80

NUCLEOTIDES = "ACGT"
DEFAULT_ORDER = [3, 0, 1, 2] * 8


# Arithmetic

def mul(x, y):
    return (x * y) >> 15


def phasing(carry_fwd, incomplete):
    """Return (pe, cf) from the raw CF and IE register values, both clamped to 1.0."""
    return ONE - min(incomplete, ONE), min(carry_fwd, ONE)


def saturate16(value):
    return max(-0x8000, min(0x7FFF, value))


def extend(a, bases, fill, h, nuc, prev_nuc, pe, cf):
    """One extension of a path state by h bases of nuc.

    Returns (a_child, bases_child, fill_child, pred). prev_nuc is None at flow 0.
    """
    new_fill = fill + h
    if new_fill >= WINDOW:
        raise ValueError("window overflow: fill %d + call %d" % (fill, h))

    # append and transfers
    child_bases = list(bases)
    for i in range(fill, new_fill):
        child_bases[i] = nuc
    t = [0] * WINDOW
    for i in range(new_fill):
        base = child_bases[i]
        if base == nuc:
            t[i] = pe
        elif prev_nuc is not None and base == prev_nuc:
            t[i] = cf

    # look-ahead recursion, one multiply-add from word to word
    c = [0] * (WINDOW + 1)
    carry = 0
    for w in range(0, WINDOW, 4):
        t0, t1, t2, t3 = t[w], t[w + 1], t[w + 2], t[w + 3]
        q2 = (t0 * t1) >> 15
        q3 = (q2 * t2) >> 15
        q4 = (q3 * t3) >> 15
        u1 = (a[w] * t0) >> 15
        u2 = ((u1 + a[w + 1]) * t1) >> 15
        u3 = ((u2 + a[w + 2]) * t2) >> 15
        u4 = ((u3 + a[w + 3]) * t3) >> 15
        c[w] = carry
        c[w + 1] = ((carry * t0) >> 15) + u1
        c[w + 2] = ((carry * q2) >> 15) + u2
        c[w + 3] = ((carry * q3) >> 15) + u3
        carry = ((carry * q4) >> 15) + u4
    c[WINDOW] = carry

    new_a = [c[i] + a[i] - c[i + 1] for i in range(WINDOW)]
    pred = min(0xFFFF, sum(c[1:]) >> 4)

    # window slide
    shift = (new_fill >> 2) - 5 if new_fill >= 24 else 0
    if shift:
        drop = 4 * shift
        new_a = new_a[drop:] + [0] * drop
        child_bases = child_bases[drop:] + [0] * drop
        new_fill -= drop
    return new_a, child_bases, new_fill, pred


LAG_SPAN = 20


def lag_total(a, bases, fill, nuc, prev_nuc, next_nuc, pe, cf):
    """Sum of the carries at the next flow of the templates behind a parent's frontier, after this flow.

    The fractions are those that every child of the parent shares (positions below fill after this
    flow), and the recursion runs one position at a time over the LAG_SPAN positions below fill.
    """
    shared = extend(a, bases, fill, 0, nuc, prev_nuc, pe, cf)[0]
    carry = 0
    total = 0
    for i in range(max(0, fill - LAG_SPAN), fill):
        if bases[i] == next_nuc:
            transfer = pe
        elif bases[i] == nuc:
            transfer = cf
        else:
            transfer = 0
        carry = mul(carry + shared[i], transfer)
        total += carry
    return total


def lag_signal(a, bases, fill, nuc, prev_nuc, next_nuc, pe, cf):
    """The lag signal in signal units, kept to 16 units."""
    return (lag_total(a, bases, fill, nuc, prev_nuc, next_nuc, pe, cf) >> 8) << 4


def inphase_step(a, fill):
    """Estimated signal of each further base: the fraction of templates in phase, in signal units to 16."""
    return (a[fill] >> 8) << 4


def child_calls(o, base, step):
    """The four calls of a pop, nearest the observed signal o by the estimate base + h * step, in child order."""
    distance = [abs(o - (base + h * step)) for h in range(MAX_CALL + 1)]
    ranked = sorted(range(MAX_CALL + 1), key=lambda h: (distance[h], -h))
    return ranked[:CHILDREN]


def metric_step(m, o, pred, bias):
    r = o - pred
    return max(0, min(METRIC_MAX, m + ((r * r) >> 14) - bias))


def fill_call(o):
    return min(MAX_CALL, (o + 0x400) >> 11)


# Packing

def pack_state(a):
    """Eight 64-bit state words, position 4j + k in bits 16k + 15 .. 16k of word j."""
    words = []
    for j in range(STATE_WORDS):
        word = 0
        for k in range(4):
            word |= (a[4 * j + k] & 0xFFFF) << (16 * k)
        words.append(word)
    return words


def unpack_state(words):
    return [(words[i >> 2] >> (16 * (i & 3))) & 0xFFFF for i in range(WINDOW)]


def pack_bases(bases):
    value = 0
    for i, base in enumerate(bases):
        value |= (base & 3) << (2 * i)
    return value


def unpack_bases(value):
    return [(value >> (2 * i)) & 3 for i in range(WINDOW)]


def pack_signals(signals):
    """512 signals to 128 beats of four."""
    beats = []
    for k in range(SIGNAL_BEATS):
        beat = 0
        for m in range(4):
            beat |= (signals[4 * k + m] & 0xFFFF) << (16 * m)
        beats.append(beat)
    return beats


def unpack_signals(beats):
    signals = []
    for beat in beats:
        signals.extend((beat >> (16 * m)) & 0xFFFF for m in range(4))
    return signals


# Parameters

class Params:
    """A parameter set as captured with a well: raw register values."""

    __slots__ = ("order", "cf", "ie", "bias", "budget")

    def __init__(self, order=None, cf=0x148, ie=0xA4, bias=3, budget=0x1000):
        self.order = list(DEFAULT_ORDER if order is None else order)
        self.cf = cf
        self.ie = ie
        self.bias = bias
        self.budget = budget
        if len(self.order) != 32:
            raise ValueError("flow order needs 32 nucleotides")

    def words(self):
        order_word = pack_bases(self.order)
        param_word = (self.budget << 48) | (self.bias << 32) | (self.ie << 16) | self.cf
        return order_word, param_word

    @classmethod
    def from_words(cls, order_word, param_word):
        return cls(unpack_bases(order_word), param_word & 0xFFFF, (param_word >> 16) & 0xFFFF,
                   (param_word >> 32) & 0xFFFF, (param_word >> 48) & 0xFFFF)

    def order_text(self):
        return "".join(NUCLEOTIDES[n] for n in self.order)

    def __repr__(self):
        return "Params(order=%s, cf=0x%x, ie=0x%x, bias=%d, budget=%d)" % (
            self.order_text(), self.cf, self.ie, self.bias, self.budget)


# Paths and the queue

class Path:
    __slots__ = ("metric", "frontier", "bank", "slot", "fill", "a", "bases", "tail_call", "tail_pred", "name",
                 "estimate")

    def __init__(self, metric, frontier, bank, slot, fill, a, bases, tail_call, tail_pred, name, estimate=None):
        self.metric = metric
        self.frontier = frontier
        self.bank = bank
        self.slot = slot
        self.fill = fill
        self.a = a
        self.bases = bases
        self.tail_call = tail_call
        self.tail_pred = tail_pred
        self.name = name
        self.estimate = estimate

    @property
    def location(self):
        return "%d.%d" % (self.bank, self.slot)

    def call_at(self, flow):
        return self.tail_call[flow % COMMIT_DEPTH]


def pack_entry(path):
    """A path as the packed queue entry path_entry_t of bc_pkg.sv."""
    tail_call = 0
    tail_pred = 0
    for i in range(COMMIT_DEPTH):
        tail_call |= path.tail_call[i] << (4 * i)
        tail_pred |= path.tail_pred[i] << (16 * i)
    value = path.metric
    for field, width in ((path.frontier, 10), (path.bank, 1), (path.slot, 4), (path.fill, 5),
                         (pack_bases(path.bases), 64), (tail_call, 16), (tail_pred, 64)):
        value = (value << width) | field
    return value


class PathQueue:
    """The sorted path queue and the state locations (bank, slot) held by its entries and by paths in flight."""

    def __init__(self, depth=QUEUE_DEPTH, slots=BANK_SLOTS):
        self.depth = depth
        self.slots = slots
        self.entries = []
        self.metrics = []
        self.held = [[False] * slots, [False] * slots]

    def __len__(self):
        return len(self.entries)

    # locations

    def hold(self, bank, slot):
        if self.held[bank][slot]:
            raise AssertionError("location %d.%d already held" % (bank, slot))
        self.held[bank][slot] = True

    def release(self, bank, slot):
        if not self.held[bank][slot]:
            raise AssertionError("location %d.%d already free" % (bank, slot))
        self.held[bank][slot] = False

    def free_slots(self, bank):
        return [s for s in range(self.slots) if not self.held[bank][s]]

    # queue operations

    def pop(self):
        """Remove the head. Its location stays held (it becomes the parent being expanded)."""
        self.metrics.pop(0)
        return self.entries.pop(0)

    def insert(self, path):
        """Insert behind every entry of equal or lower metric.

        Returns (position, dropped): position is None when the new path itself was dropped,
        dropped is the path whose location was freed (the new one or the evicted last entry) or None.
        """
        if len(self.entries) >= self.depth:
            if path.metric >= self.metrics[-1]:
                self.release(path.bank, path.slot)
                return None, path
            victim = self.entries.pop()
            self.metrics.pop()
            self.release(victim.bank, victim.slot)
        else:
            victim = None
        position = bisect.bisect_right(self.metrics, path.metric)
        self.metrics.insert(position, path.metric)
        self.entries.insert(position, path)
        return position, victim

    def drop_commit(self, flow, call):
        """Drop every entry with frontier at most flow or a different call at flow."""
        kept = []
        dropped = []
        for path in self.entries:
            if path.frontier <= flow or path.call_at(flow) != call:
                dropped.append(path)
                self.release(path.bank, path.slot)
            else:
                kept.append(path)
        self.entries = kept
        self.metrics = [p.metric for p in kept]
        return dropped

    def drop_worst_in_bank(self, bank):
        for i in range(len(self.entries) - 1, -1, -1):
            if self.entries[i].bank == bank:
                victim = self.entries.pop(i)
                self.metrics.pop(i)
                self.release(victim.bank, victim.slot)
                return victim
        raise AssertionError("bank %d full with no queue entry in it" % bank)

    def reserve(self, bank, count=CHILDREN):
        """Reserve count slots in bank, dropping the worst entries held in it first. Returns (slots, victims)."""
        victims = []
        while len(self.free_slots(bank)) < count:
            victims.append(self.drop_worst_in_bank(bank))
        slots = self.free_slots(bank)[:count]
        for slot in slots:
            self.hold(bank, slot)
        return slots, victims

    def clear(self):
        self.entries = []
        self.metrics = []
        self.held = [[False] * self.slots, [False] * self.slots]


# Search

class SearchResult:
    def __init__(self):
        self.calls = [0] * FLOWS
        self.filled = [False] * FLOWS
        self.preds = [0] * FLOWS
        self.residuals = [0] * FLOWS
        self.metric = 0
        self.ext_used = 0
        self.budget_ended = False
        self.frontier = 0
        self.lanes = 4
        self.pops = 0
        self.commits = 0
        self.commit_drops = 0
        self.late_child_drops = 0
        self.bank_full_victims = 0
        self.queue_full_drops = 0
        self.bubbles = 0

    @property
    def fills(self):
        return FLOWS - self.frontier

    @property
    def flags(self):
        return FLAG_BUDGET if self.budget_ended else 0

    @property
    def cycles(self):
        """Estimate of the search time in cycles, from the search start to the last commit."""
        return (WINDOW // self.lanes) * self.ext_used + self.bubbles + self.fills + 50

    def counts(self):
        return {
            "pops": self.pops,
            "commits": self.commits,
            "commit_drops": self.commit_drops,
            "late_drops": self.late_child_drops,
            "bank_victims": self.bank_full_victims,
            "full_drops": self.queue_full_drops,
            "bubbles": self.bubbles,
        }


def _trace_writer(trace):
    if trace is None:
        return None
    if callable(trace):
        return trace
    return lambda line: trace.write(line + "\n")


def search_well(signals, params, lanes=4, trace=None):
    """Search one well of 512 observed signals under a parameter set, as the engine does."""
    if lanes not in (2, 4):
        raise ValueError("lanes must be 2 or 4")
    emit = _trace_writer(trace)
    order = params.order
    pe, cf = phasing(params.cf, params.ie)
    bias = params.bias
    budget = params.budget
    early = 2 if lanes == 4 else 3
    result = SearchResult()
    result.lanes = lanes

    queue = PathQueue()
    root = Path(0, 0, 0, 0, 0, [ONE] + [0] * (WINDOW - 1), [0] * WINDOW, [0] * COMMIT_DEPTH, [0] * COMMIT_DEPTH, "root",
                (0, ONE >> 4))
    queue.hold(0, 0)
    queue.insert(root)

    commit_point = 0
    ext_used = 0
    parent = None
    in_flight = []

    def commit(flow, call, pred):
        result.calls[flow] = call
        result.preds[flow] = pred
        result.residuals[flow] = saturate16(signals[flow] - pred)

    def enter(child, committed):
        if committed is not None and child.call_at(committed[0]) != committed[1]:
            queue.release(child.bank, child.slot)
            result.late_child_drops += 1
            outcome = "late-drop"
        else:
            position, dropped = queue.insert(child)
            if position is None:
                result.queue_full_drops += 1
                outcome = "full-drop"
            elif dropped is not None:
                result.queue_full_drops += 1
                outcome = "at %d evict %s" % (position, dropped.location)
            else:
                outcome = "at %d" % position
        if emit:
            flow = child.frontier - 1
            emit("ins %s loc %s F %d call %d pred %04x m %06x %s n %d" % (
                child.name, child.location, child.frontier, child.call_at(flow),
                child.tail_pred[flow % COMMIT_DEPTH], child.metric, outcome, len(queue)))

    while True:
        current = queue.pop()
        result.pops += 1
        pop_number = result.pops
        if parent is not None:
            queue.release(parent.bank, parent.slot)
        frontier = current.frontier
        pop_point = commit_point
        notes = []

        # end
        if frontier == FLOWS or ext_used >= budget:
            if emit:
                emit("pop %d loc %s F %d m %06x ext %d cp %d end" % (
                    pop_number, current.location, frontier, current.metric, ext_used, commit_point))
            break

        if lanes == 4 and parent is not None and current.bank != parent.bank:
            result.bubbles += 1
            notes.append("bubble")

        # commit
        committed = None
        if frontier == commit_point + COMMIT_DEPTH:
            index = commit_point % COMMIT_DEPTH
            call = current.tail_call[index]
            commit(commit_point, call, current.tail_pred[index])
            dropped = queue.drop_commit(commit_point, call)
            result.commits += 1
            result.commit_drops += len(dropped)
            committed = (commit_point, call)
            notes.append("commit %d:%d" % (commit_point, call))
            if dropped:
                notes.append("drop " + ",".join(p.location for p in dropped))
            commit_point += 1

        # reserve
        bank = 1 - current.bank
        slots, victims = queue.reserve(bank)
        result.bank_full_victims += len(victims)
        if victims:
            notes.append("victim " + ",".join(p.location for p in victims))
        notes.append("reserve %d:%s" % (bank, ",".join(str(s) for s in slots)))

        if emit:
            emit("pop %d loc %s F %d m %06x ext %d cp %d %s" % (
                pop_number, current.location, frontier, current.metric, ext_used, pop_point, " ".join(notes)))

        # expand
        ext_used += CHILDREN
        observed = signals[frontier]
        nuc = order[frontier % 32]
        prev_nuc = order[(frontier - 1) % 32] if frontier else None
        children = []
        lag = lag_signal(current.a, current.bases, current.fill, nuc, prev_nuc, order[(frontier + 1) % 32], pe, cf)
        for k, h in enumerate(child_calls(observed, *current.estimate)):
            a, bases, fill, pred = extend(current.a, current.bases, current.fill, h, nuc, prev_nuc, pe, cf)
            estimate = (lag, inphase_step(a, fill))
            tail_call = list(current.tail_call)
            tail_pred = list(current.tail_pred)
            tail_call[frontier % COMMIT_DEPTH] = h
            tail_pred[frontier % COMMIT_DEPTH] = pred
            children.append(Path(metric_step(current.metric, observed, pred, bias), frontier + 1, bank, slots[k],
                                 fill, a, bases, tail_call, tail_pred, "%d.%d" % (pop_number, k), estimate))

        # previous parent's late children, then this parent's early ones
        for child in in_flight:
            enter(child, committed)
        for child in children[:early]:
            enter(child, None)
        in_flight = children[early:]
        parent = current

    # end of search
    best = current
    for flow in range(commit_point, best.frontier):
        index = flow % COMMIT_DEPTH
        commit(flow, best.tail_call[index], best.tail_pred[index])
    for flow in range(best.frontier, FLOWS):
        call = fill_call(signals[flow])
        result.filled[flow] = True
        commit(flow, call, call << 11)
    result.metric = best.metric
    result.ext_used = ext_used
    result.frontier = best.frontier
    result.budget_ended = best.frontier < FLOWS
    return result


def record_beats(well_id, flags, result):
    """The 321-beat result record. flags holds the packet flags; the budget flag is taken from the result."""
    flags = (flags | result.flags) & 0xFF
    beats = [(well_id & 0xFFFF) | (flags << 16) | ((result.metric & METRIC_MAX) << 24)
             | ((result.ext_used & 0xFFFF) << 48)]
    for b in range(FLOWS // 8):
        beat = 0
        for m in range(8):
            flow = 8 * b + m
            byte = result.calls[flow] | (FILLED if result.filled[flow] else 0)
            beat |= byte << (8 * m)
        beats.append(beat)
    for b in range(FLOWS // 2):
        beat = 0
        for m in range(2):
            flow = 2 * b + m
            beat |= (result.preds[flow] | ((result.residuals[flow] & 0xFFFF) << 16)) << (32 * m)
        beats.append(beat)
    return beats


# Cluster side

def engine_packet(params, signal_beats, well_id, short, long):
    """The 131 (data, last) beats that the dispatcher sends an engine."""
    order_word, param_word = params.words()
    beats = [(order_word, 0), (param_word, 0)]
    beats.extend((beat, 0) for beat in signal_beats)
    trailer = (well_id & 0xFFFF) | (int(bool(short)) << 16) | (int(bool(long)) << 17)
    beats.append((trailer, 1))
    if len(beats) != ENGINE_WELL_BEATS:
        raise ValueError("engine packet needs 128 signal beats")
    return beats


def parse_engine_packet(beats):
    """(params, signals, well_id, short, long) from the beats of one engine packet."""
    data = [d for d, _ in beats]
    params = Params.from_words(data[0], data[1])
    signals = unpack_signals(data[2:2 + SIGNAL_BEATS])
    trailer = data[-1]
    return params, signals, trailer & 0xFFFF, bool(trailer >> 16 & 1), bool(trailer >> 17 & 1)


def dispatch(packet_beats):
    """(well_id, signals, short, long) from one well packet, given as (data, last) beats up to its TLAST."""
    last_index = next((i for i, (_, last) in enumerate(packet_beats) if last), None)
    if last_index is None:
        raise ValueError("packet without TLAST")
    well_id = packet_beats[0][0] & 0xFFFF
    short = last_index < WELL_BEATS - 1
    long = last_index > WELL_BEATS - 1
    signal_beats = [d for d, _ in packet_beats[1:min(last_index, WELL_BEATS - 1) + 1]]
    signal_beats += [0] * (SIGNAL_BEATS - len(signal_beats))
    return well_id, unpack_signals(signal_beats), short, long


def split_packets(stream):
    """Split a list of (data, last) beats into packets at each TLAST."""
    packets = []
    current = []
    for beat in stream:
        current.append(beat)
        if beat[1]:
            packets.append(current)
            current = []
    if current:
        raise ValueError("stream ends inside a packet")
    return packets


# Case files

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def read_case_info(case_dir):
    lanes = 4
    path = os.path.join(case_dir, "info.txt")
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 2 and fields[0] == "lanes":
                    lanes = int(fields[1])
    return lanes


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the reference model on one well of a test case.")
    parser.add_argument("--case", required=True, help="case folder, e.g. tests/cases/engine_smoke")
    parser.add_argument("--well", type=int, default=0, help="position of the well in the case, from 0")
    parser.add_argument("--lanes", type=int, choices=(2, 4), help="pop rule (default: the case's own)")
    parser.add_argument("--trace", action="store_true", help="print one line per pop and per insertion")
    args = parser.parse_args(argv)
    signal.signal(signal.SIGPIPE, signal.SIG_DFL)

    lanes = args.lanes or read_case_info(args.case)
    engine = read_hex(os.path.join(args.case, "engine.hex"))
    wells = len(engine) // ENGINE_WELL_BEATS
    if not 0 <= args.well < wells:
        parser.error("the case has %d wells" % wells)
    start = args.well * ENGINE_WELL_BEATS
    beats = [(word & MASK64, word >> 64) for word in engine[start:start + ENGINE_WELL_BEATS]]
    params, signals, well_id, short, long = parse_engine_packet(beats)

    print("well 0x%04x %r lanes %d" % (well_id, params, lanes))
    result = search_well(signals, params, lanes, sys.stdout if args.trace else None)
    flags = (FLAG_SHORT if short else 0) | (FLAG_LONG if long else 0)
    record = record_beats(well_id, flags, result)
    counts = " ".join("%s %d" % item for item in result.counts().items())
    print("frontier %d metric 0x%06x ext %d flags 0x%02x %s cycles %d" % (
        result.frontier, result.metric, result.ext_used, flags | result.flags, counts, result.cycles))

    expected_path = os.path.join(args.case, "records.hex")
    if os.path.exists(expected_path):
        expected = read_hex(expected_path)[args.well * RECORD_BEATS:(args.well + 1) * RECORD_BEATS]
        mismatch = next((i for i, (x, y) in enumerate(zip(record, expected)) if x != y), None)
        if len(expected) != RECORD_BEATS:
            print("records.hex has no record for this well")
            return 1
        if mismatch is not None:
            print("record differs from records.hex at beat %d: %016x, file %016x" % (
                mismatch, record[mismatch], expected[mismatch]))
            return 1
        print("record matches records.hex")
    return 0


if __name__ == "__main__":
    sys.exit(main())
