#!/usr/bin/env python3
# Deferred-operation queue reference model

import argparse
import collections
import random
import sys
import time

TAGS = 512
BANKS = 8
PORTS = 6
CONFIG_BIT = 127


class RuleError(Exception):
    pass


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def op_sources(uop):
    if field(uop, CONFIG_BIT, 1):
        return []
    sources = []
    for low in (0, 10):
        if field(uop, low + 9, 1):
            sources.append(field(uop, low, 9))
        else:
            sources.append(None)
    return sources


class TransactionModel:
    """Ops in program order, one allocation record per tag, release bookkeeping."""

    def __init__(self):
        self.reset_core()

    def reset_core(self):
        self.allocation = [None] * TAGS
        self.next_allocation = 0
        self.values = {}
        self.produced = set()
        self.requested = set()
        self.readers = collections.defaultdict(list)
        self.pending_ops = collections.deque()
        self.next_seq = 0
        self.issued_seqs = set()

    # Core side
    def allocate(self, tag, value):
        if self.allocation[tag] is not None:
            raise RuleError("tag 0x%03x allocated again before it was returned" % tag)
        self.allocation[tag] = self.next_allocation
        self.values[self.next_allocation] = value
        self.next_allocation += 1

    def result(self, tag, value):
        allocation = self.allocation[tag]
        if allocation is None:
            raise RuleError("result for tag 0x%03x, which is not allocated" % tag)
        if self.values[allocation] != value:
            raise RuleError("result for tag 0x%03x does not carry its allocation's value" % tag)
        self.produced.add(allocation)

    def dispatch(self, uop):
        if field(uop, CONFIG_BIT, 1):
            return None
        wanted = []
        for tag in op_sources(uop):
            if tag is None:
                wanted.append(None)
                continue
            allocation = self.allocation[tag]
            if allocation is None:
                raise RuleError("op reads tag 0x%03x, which is not allocated" % tag)
            if tag in self.requested:
                raise RuleError("op reads tag 0x%03x after its release request" % tag)
            wanted.append(allocation)
            self.readers[allocation].append(self.next_seq)
        self.pending_ops.append((self.next_seq, uop, wanted))
        self.next_seq += 1
        return self.next_seq - 1

    def release_request(self, tag):
        allocation = self.allocation[tag]
        if allocation is None:
            raise RuleError("release request for tag 0x%03x, which is not allocated" % tag)
        if tag in self.requested:
            raise RuleError("second release request for one allocation of tag 0x%03x" % tag)
        if allocation not in self.produced:
            raise RuleError("release request for tag 0x%03x before its result" % tag)
        self.requested.add(tag)

    # Block side
    def can_issue(self, entry):
        return all(a is None or a in self.produced for a in entry[2])

    def expected_issue(self):
        seq, uop, wanted = self.pending_ops[0]
        operands = [0 if a is None else self.values[a] for a in wanted]
        return seq, uop, operands

    def issue(self, uop, operands):
        if not self.pending_ops:
            raise RuleError("op issued with none pending")
        entry = self.pending_ops[0]
        if not self.can_issue(entry):
            raise RuleError("op %d issued before its sources were produced" % entry[0])
        seq, want_uop, want_operands = self.expected_issue()
        if uop != want_uop:
            raise RuleError("op %d issued out of order or with a changed payload" % seq)
        if list(operands) != want_operands:
            raise RuleError("op %d issued with wrong operands" % seq)
        self.pending_ops.popleft()
        self.issued_seqs.add(seq)
        return seq

    def release(self, tag):
        if tag not in self.requested:
            raise RuleError("tag 0x%03x returned without a request" % tag)
        allocation = self.allocation[tag]
        waiting = [s for s in self.readers[allocation] if s not in self.issued_seqs]
        if waiting:
            raise RuleError("tag 0x%03x returned before op %d read it" % (tag, waiting[0]))
        self.requested.discard(tag)
        self.allocation[tag] = None
        del self.readers[allocation]


def make_uop(rng, source0, source1):
    uop = rng.getrandbits(127) & ~((1 << 20) - 1)
    if source0 is None:
        uop |= rng.getrandbits(9)
    else:
        uop |= source0 | (1 << 9)
    if source1 is None:
        uop |= rng.getrandbits(9) << 10
    else:
        uop |= (source1 << 10) | (1 << 19)
    return uop


def run_traffic(seed, steps):
    """A random core against an in-order block that keeps every rule."""
    rng = random.Random(seed)
    model = TransactionModel()
    free = list(range(TAGS))
    rng.shuffle(free)
    live = []
    pending_results = []
    dead = set()
    issued = 0
    released = 0
    for step in range(steps):
        choice = rng.random()
        if choice < 0.25 and free:
            tag = free.pop()
            value = rng.getrandbits(64)
            model.allocate(tag, value)
            live.append(tag)
            pending_results.append((tag, value))
        elif choice < 0.45 and pending_results:
            tag, value = pending_results.pop(rng.randrange(len(pending_results)))
            model.result(tag, value)
        elif choice < 0.75 and live:
            picks = [rng.choice(live) if rng.random() < 0.7 else None for _ in range(2)]
            model.dispatch(make_uop(rng, picks[0], picks[1]))
        elif choice < 0.85 and live:
            tag = rng.choice(live)
            if model.allocation[tag] in model.produced:
                live.remove(tag)
                model.release_request(tag)
                dead.add(tag)
        else:
            while model.pending_ops and model.can_issue(model.pending_ops[0]):
                seq, uop, operands = model.expected_issue()
                model.issue(uop, operands)
                issued += 1
            for tag in sorted(dead):
                allocation = model.allocation[tag]
                if all(s in model.issued_seqs for s in model.readers[allocation]):
                    model.release(tag)
                    dead.discard(tag)
                    free.insert(0, tag)
                    released += 1
    return issued, released


def expect_rule_error(name, action):
    try:
        action()
    except RuleError as error:
        print("  %-44s caught: %s" % (name, error))
        return True
    print("  %-44s NOT CAUGHT" % name)
    return False


def selftest():
    print("selftest: random traffic through the transaction model")
    for seed in range(1, 6):
        issued, released = run_traffic(seed, 20000)
        print("  seed %d: %d ops issued, %d tags returned" % (seed, issued, released))

    print("selftest: each neighbour and block rule on a bad input")
    rng = random.Random(7)
    results = []

    def fresh():
        model = TransactionModel()
        model.allocate(0x013, 11)
        model.allocate(0x02B, 22)
        return model

    def reuse_before_return():
        model = fresh()
        model.allocate(0x013, 33)

    def early_request():
        model = fresh()
        model.release_request(0x013)

    def double_request():
        model = fresh()
        model.result(0x013, 11)
        model.release_request(0x013)
        model.release_request(0x013)

    def reader_after_request():
        model = fresh()
        model.result(0x013, 11)
        model.release_request(0x013)
        model.dispatch(make_uop(rng, 0x013, None))

    def wrong_operand():
        model = fresh()
        model.result(0x013, 11)
        uop = make_uop(rng, 0x013, None)
        model.dispatch(uop)
        model.issue(uop, [12, 0])

    def out_of_order():
        model = fresh()
        first = make_uop(rng, None, None)
        second = make_uop(rng, None, None)
        model.dispatch(first)
        model.dispatch(second)
        model.issue(second, [0, 0])

    def issue_before_result():
        model = fresh()
        uop = make_uop(rng, 0x02B, None)
        model.dispatch(uop)
        model.issue(uop, [22, 0])

    def return_unrequested():
        model = fresh()
        model.release(0x013)

    def return_before_read():
        model = fresh()
        model.result(0x013, 11)
        model.dispatch(make_uop(rng, 0x013, None))
        model.release_request(0x013)
        model.release(0x013)

    def wrong_value():
        model = fresh()
        model.result(0x02B, 23)

    cases = [
        ("tag reallocated before its return", reuse_before_return),
        ("release request before the result", early_request),
        ("second request for one allocation", double_request),
        ("reader dispatched after the request", reader_after_request),
        ("wrong operand value", wrong_operand),
        ("ops issued out of program order", out_of_order),
        ("op issued before its source result", issue_before_result),
        ("tag returned without a request", return_unrequested),
        ("tag returned before its reader read it", return_before_read),
        ("result value of another allocation", wrong_value),
    ]
    for name, action in cases:
        results.append(expect_rule_error(name, action))

    print("selftest: result path, single result on an idle block")
    path = ResultPath(depth=5, threshold=4, room_after_drain=False)
    accepted = path.step([(0x0A3, 1)] + [None] * 5)
    while not path.captures:
        path.step([None] * 6)
    latency = path.captures[0][1] - accepted[0]
    print("  accepted in cycle %d, captured at the end of cycle %d (c+%d)" %
          (accepted[0], path.captures[0][1], latency))
    results.append(latency == 2)

    print("selftest: result path, six results to one bank on an idle block")
    path = ResultPath(depth=5, threshold=0, room_after_drain=False)
    path.step([(8 * p + 3, p) for p in range(6)])
    counts = []
    for _ in range(8):
        path.step([None] * 6)
        counts.append(path.counts[3])
    print("  bank 3 count at the end of each cycle: %s" % counts)
    results.append(counts[:6] == [2, 3, 4, 3, 2, 1])

    if all(results):
        print("SELFTEST PASS")
        return 0
    print("SELFTEST FAIL")
    return 1


class ResultPath:
    """Six ports with two-entry skids, a two-per-bank crossbar, eight drained buffers."""

    def __init__(self, depth, threshold, room_after_drain):
        self.depth = depth
        self.threshold = threshold
        self.room_after_drain = room_after_drain
        self.skids = [collections.deque() for _ in range(PORTS)]
        self.ready = [True] * PORTS
        self.buffers = [collections.deque() for _ in range(BANKS)]
        self.counts = [0] * BANKS
        self.pointer = [0] * BANKS
        self.cycle = 0
        self.stall = False
        self.captures = []
        self.residency_max = 0

    def step(self, offers):
        """offers[p] is (tag, id) or None; returns the ids accepted in this cycle."""
        accepted = []
        arrivals = [None] * PORTS
        for port in range(PORTS):
            if offers[port] is not None and self.ready[port]:
                arrivals[port] = (offers[port][0], offers[port][1], self.cycle)
                accepted.append(self.cycle)

        # Grant oldest skid entries by bank
        granted = [[] for _ in range(BANKS)]
        heads = collections.defaultdict(list)
        for port in range(PORTS):
            if self.skids[port]:
                heads[self.skids[port][0][0] % BANKS].append(port)
        for bank, ports in heads.items():
            room = self.depth - self.counts[bank]
            if self.room_after_drain and self.counts[bank]:
                room += 1
            order = sorted(ports, key=lambda p: (p - self.pointer[bank]) % PORTS)
            take = order[:min(2, room)]
            if take:
                self.pointer[bank] = (take[-1] + 1) % PORTS
            granted[bank] = take

        # Drain one entry a bank
        for bank in range(BANKS):
            if self.buffers[bank]:
                tag, ident, start = self.buffers[bank].popleft()
                self.captures.append((ident, self.cycle))
                self.residency_max = max(self.residency_max, self.cycle - start)
        for bank in range(BANKS):
            for port in granted[bank]:
                self.buffers[bank].append(self.skids[port].popleft())
        for port in range(PORTS):
            if arrivals[port] is not None:
                self.skids[port].append(arrivals[port])
            self.ready[port] = len(self.skids[port]) <= 1
        for bank in range(BANKS):
            self.counts[bank] = len(self.buffers[bank])
        self.stall = any(c > self.threshold for c in self.counts)
        self.cycle += 1
        return accepted


def stall_share(depth, room_after_drain, cycles, seed):
    path = ResultPath(depth, depth - 1, room_after_drain)
    rng = random.Random(seed)
    sources = [collections.deque() for _ in range(PORTS)]
    stalled = 0
    late_results = 0
    for cycle in range(cycles):
        if path.stall:
            stalled += 1

        # Workload: main ports half of all cycles, late ports one result an issued op
        for port in range(4):
            if rng.random() < 0.5:
                sources[port].append(rng.randrange(TAGS))
        # A late result that waits holds back the next issue on its lane
        for port in (4, 5):
            if not sources[port]:
                sources[port].append(rng.randrange(TAGS))
                late_results += 1
        offers = [(sources[p][0], cycle) if sources[p] else None for p in range(PORTS)]
        accepted_ready = list(path.ready)
        path.step(offers)
        for port in range(PORTS):
            if offers[port] is not None and accepted_ready[port]:
                sources[port].popleft()
        if len(path.captures) > 4096:
            path.captures.clear()
    backlog = sum(len(sources[p]) for p in range(4))
    return 100.0 * stalled / cycles, path.residency_max, backlog, late_results / cycles


def stall_figures(cycles):
    print("stall: %d cycles a depth, main ports 0.5 a cycle, late ports up to 1.0, uniform tags" % cycles)
    print("stall: threshold = depth - 1, so insertion stalls while a buffer is full")
    for room_after_drain in (False, True):
        if room_after_drain:
            rule = "room counts the entry drained in the same cycle"
        else:
            rule = "room is the free entries at the start of the cycle"
        print("stall: crossbar rule: %s" % rule)
        for depth in (4, 5, 6):
            start = time.time()
            share, residency, backlog, late_rate = stall_share(depth, room_after_drain, cycles, depth)
            print("  depth %d: insert stall %.3f%% of cycles, late results %.3f a cycle, "
                  "longest stay %d cycles, main backlog %d at the end (%.1f s)" %
                  (depth, share, late_rate, residency, backlog, time.time() - start))
            sys.stdout.flush()
    return 0


def main():
    parser = argparse.ArgumentParser(description="Reference model of the deferred-operation queue")
    parser.add_argument("--selftest", action="store_true", help="check the model against known cases")
    parser.add_argument("--stall", action="store_true", help="insertion-stall share for depths 4 to 6")
    parser.add_argument("--cycles", type=int, default=150000, help="cycles a depth for --stall")
    args = parser.parse_args()
    status = 0
    if not args.selftest and not args.stall:
        parser.print_help()
        return 2
    if args.selftest:
        status |= selftest()
    if args.stall:
        status |= stall_figures(args.cycles)
    return status


if __name__ == "__main__":
    sys.exit(main())
