#!/usr/bin/env python3
# ===========================================================================
# bank_order.py : transform bank and spectrum accesses against the schedule
# ===========================================================================

import argparse
import math
import re
import sys

WORDS = 512
HALF = 256
PAIRS = 4
PAIR_CYCLES = 512
MAIN_CYCLES = PAIRS * PAIR_CYCLES
FINAL = PAIRS
REGION_READS = PAIRS * WORDS + WORDS

# Cycles from a second-stage butterfly's slot cycle to its bank writes
WRITE_DELAY = 7

# Least cycles from a word's write in pair q to its read in pair q + 1,
# the last to stage 8
LEAST_DISTANCE = (118, 406, 478, 499)

# ===========================================================================
# Schedule
# ===========================================================================

def parity(value):
    return bin(value).count("1") & 1


def bitrev8(value):
    return int(format(value, "08b")[::-1], 2)


def group_base(pair, group):
    """Lowest word of a group, zeros inserted at span bits 8 - 2 pair and 7 - 2 pair."""
    low = group & (0x7F >> (2 * pair))
    return ((group & ~low) << 2) | low


def pair_reads(pair):
    """(cycle in the pair, words) of each first-stage butterfly."""
    outer, inner = HALF >> (2 * pair), HALF >> (2 * pair + 1)
    reads = []
    for slot in range(PAIR_CYCLES // 8):
        for cycle in range(4):
            word = group_base(pair, 2 * slot + (cycle >> 1)) + (cycle & 1) * inner
            reads.append((8 * slot + cycle, {word, word + outer}))
    return reads


def pair_writes(pair):
    """(cycle in the pair, word) of each second-stage result."""
    outer, inner = HALF >> (2 * pair), HALF >> (2 * pair + 1)
    writes = []
    for slot in range(PAIR_CYCLES // 8):
        for cycle in range(4, 8):
            word = group_base(pair, 2 * slot + ((cycle >> 1) & 1)) + (cycle & 1) * outer
            writes.append((8 * slot + cycle + WRITE_DELAY, word))
            writes.append((8 * slot + cycle + WRITE_DELAY, word + inner))
    return writes


def step_name(step):
    return "stage 8" if step == FINAL else "pair %d" % step


def chain_order(doppler):
    """Words k0, k0 + d, ... of each chain, the next chain from first word + 1."""
    order = []
    chains = math.gcd(doppler % WORDS, WORDS)
    for first in range(chains):
        word = first
        while True:
            order.append(word)
            word = (word + doppler) % WORDS
            if word == first:
                break
    return order


def spectrum_order():
    order = []
    for g in range(HALF):
        order.extend([bitrev8(g), bitrev8(g) + HALF])
    return order


# ===========================================================================
# Log
# ===========================================================================

ACCESS = re.compile(r"^ACCESS (\d+) (\S+) ([AB]) (\S) (\S+)$")
SPECTRUM = re.compile(r"^SPECTRUM (\d+) (\S) (\S+) (\S)$")
TRANSFORM = re.compile(r"^TRANSFORM (forward|inverse)(?: block (\d+)| d (-?\d+))")
PERIOD = re.compile(r"^test \S+, core period (\d+) ps")


class Log:
    def __init__(self, path):
        self.period = None
        self.transforms = []
        self.bank_events = []
        self.spectrum_events = []
        self.verdict = None
        self.unknown = []
        with open(path, errors="replace") as handle:
            for line in handle:
                self.read(line.rstrip("\n"))

    def read(self, line):
        match = PERIOD.match(line)
        if match:
            self.period = int(match.group(1))
            return
        if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL with"):
            self.verdict = line
            return
        match = TRANSFORM.match(line)
        if match:
            if match.group(1) == "forward":
                self.transforms.append(("forward", int(match.group(2))))
            else:
                for phase in range(4):
                    self.transforms.append(("inverse", int(match.group(3))))
            return
        if self.period is None:
            return
        match = ACCESS.match(line)
        if match:
            time, instance, port, operation, address = match.groups()
            if operation not in "RW" or not address.isdigit():
                self.unknown.append(line)
                return
            self.bank_events.append((int(time) // self.period, instance, port, operation, int(address)))
            return
        match = SPECTRUM.match(line)
        if match:
            time, operation, address, half = match.groups()
            if half in "X?" or not address.isdigit():
                self.unknown.append(line)
                return
            self.spectrum_events.append((int(time) // self.period, operation, int(address), half))


# ===========================================================================
# Checks
# ===========================================================================

class Checker:
    def __init__(self, log, negate):
        self.log = log
        self.negate = negate
        self.errors = []
        self.notes = []

    def error(self, text):
        self.errors.append(text)

    def note(self, text):
        self.notes.append(text)

    # -----------------------------------------------------------------------
    # Banks and words
    # -----------------------------------------------------------------------

    def map_banks(self):
        instances = sorted({event[1] for event in self.log.bank_events})
        if len(instances) != 2:
            self.error("%d transform bank instances seen, 2 expected" % len(instances))
            return False

        # Sample 0 of the first capture is word 0, which lies in bank 0
        first_write = next((event for event in self.log.bank_events if event[3] == "W"), None)
        if first_write is None:
            self.error("no write to a transform bank")
            return False
        self.bank_of = {first_write[1]: 0}
        self.bank_of[[name for name in instances if name != first_write[1]][0]] = 1
        for name in instances:
            self.note("bank %d is %s" % (self.bank_of[name], name))
        return True

    def decode(self):
        """(cycle, bank, port, operation, region, word) of each access."""
        self.accesses = []
        for cycle, instance, port, operation, address in self.log.bank_events:
            bank = self.bank_of[instance]
            region = address >> 8
            high = address & 0xFF
            word = (high << 1) | (bank ^ parity(high))
            self.accesses.append((cycle, bank, port, operation, region, word))

    def check_ports(self):
        usage = {}
        per_cycle = {}
        for cycle, bank, port, operation, region, word in self.accesses:
            usage.setdefault((bank, port), set()).add(operation)
            per_cycle.setdefault((cycle, bank), []).append((port, operation, region, word))
        for (bank, port), operations in sorted(usage.items()):
            kind = {"R": "reads", "W": "writes", "RW": "reads and writes"}["".join(sorted(operations))]
            self.note("bank %d port %s %s" % (bank, port, kind))
        for bank in (0, 1):
            if usage.get((bank, "A"), set()) & usage.get((bank, "B"), set()):
                self.note("bank %d shares an operation between its ports" % bank)

        for (cycle, bank), accesses in sorted(per_cycle.items()):
            reads = [(region, word) for port, operation, region, word in accesses if operation == "R"]
            writes = [(region, word) for port, operation, region, word in accesses if operation == "W"]
            if len(reads) > 1:
                self.error("cycle %d: %d reads of bank %d" % (cycle, len(reads), bank))
            if len(writes) > 1:
                self.error("cycle %d: %d writes of bank %d" % (cycle, len(writes), bank))
            for item in reads:
                if item in writes:
                    self.error("cycle %d: word %d of region %d read and written in bank %d"
                               % (cycle, item[1], item[0], bank))

    # -----------------------------------------------------------------------
    # Transforms
    # -----------------------------------------------------------------------

    def expected_reads(self):
        """(cycle from the first read, step, words) of each read cycle."""
        reads = []
        for pair in range(PAIRS):
            reads += [(PAIR_CYCLES * pair + cycle, pair, words) for cycle, words in pair_reads(pair)]
        reads += [(MAIN_CYCLES + 2 * g, FINAL, {2 * g, 2 * g + 1}) for g in range(HALF)]
        return reads

    def split_transforms(self):
        """Reads of each region in blocks of 2,560, checked in schedule order."""
        self.transforms = []
        for region in (0, 1):
            reads = [(cycle, word) for cycle, bank, port, operation, r, word in self.accesses
                     if operation == "R" and r == region]
            if len(reads) % REGION_READS:
                self.error("region %d: %d reads, not whole transforms of %d" % (region, len(reads), REGION_READS))
            for start in range(0, len(reads) - REGION_READS + 1, REGION_READS):
                self.check_read_order(region, reads[start:start + REGION_READS])
        self.transforms.sort(key=lambda item: item["first"])

        expected = self.log.transforms
        if len(self.transforms) != len(expected):
            self.error("%d transforms seen, %d expected from the commands" % (len(self.transforms), len(expected)))
        # The capture and the forward transform use region 0. Inverse
        # transforms alternate between the regions, and the first after a
        # forward transform may share region 0 with it, because its product
        # waits for the whole spectrum.
        previous_inverse = None
        for index, transform in enumerate(self.transforms):
            transform["kind"], transform["argument"] = expected[index] if index < len(expected) else ("?", 0)
            if transform["kind"] == "forward":
                if transform["region"] != 0:
                    self.error("transform %d, a forward transform, in region %d" % (index, transform["region"]))
                continue
            if previous_inverse is not None and transform["region"] == self.transforms[previous_inverse]["region"]:
                self.error("transform %d, inverse at d %d, in region %d as inverse transform %d before it"
                           % (index, transform["argument"], transform["region"], previous_inverse))
            previous_inverse = index

    def check_read_order(self, region, reads):
        """Each read cycle at its place in the slots, with the words given."""
        by_cycle = {}
        for cycle, word in reads:
            by_cycle.setdefault(cycle, []).append(word)
        first = reads[0][0]
        read_cycle = {}
        step_cycles = [[None, None] for _ in range(FINAL + 1)]
        failed = False
        for offset, step, words in self.expected_reads():
            seen = by_cycle.pop(first + offset, [])
            if len(seen) != len(words) or set(seen) != words:
                self.error("region %d cycle %d: %s cycle %d reads words %s, expected %s"
                           % (region, first + offset, step_name(step), offset % PAIR_CYCLES,
                              sorted(seen), sorted(words)))
                failed = True
                break
            for word in words:
                read_cycle[(step, word)] = first + offset
            if step_cycles[step][0] is None:
                step_cycles[step][0] = first + offset
            step_cycles[step][1] = first + offset
        self.transforms.append({
            "region": region,
            "first": first,
            "last": reads[-1][0],
            "reads": read_cycle,
            "steps": step_cycles,
            "valid": not failed,
        })

    # -----------------------------------------------------------------------
    # Writes of every word
    # -----------------------------------------------------------------------

    def check_words(self):
        """Between two reads of a word exactly one write, strictly between."""
        writes = {}
        for cycle, bank, port, operation, region, word in self.accesses:
            if operation == "W":
                writes.setdefault((region, word), []).append(cycle)
        self.pair_writes = {}
        self.fills = {}
        for region in (0, 1):
            ordered = [t for t in self.transforms if t["region"] == region and t["valid"]]
            for word in range(WORDS):
                pending = writes.get((region, word), [])
                before = -1
                for transform in ordered:
                    marks = [before] + [transform["reads"][(step, word)] for step in range(FINAL + 1)]
                    for step in range(FINAL + 1):
                        inside = [cycle for cycle in pending if marks[step] < cycle < marks[step + 1]]
                        if len(inside) != 1:
                            what = "fill" if step == 0 else step_name(step - 1)
                            self.error("region %d word %d: %d writes for the %s of the transform at cycle %d"
                                       % (region, word, len(inside), what, transform["first"]))
                            continue
                        if step == 0:
                            self.fills.setdefault(id(transform), []).append((inside[0], word))
                        else:
                            self.pair_writes.setdefault((id(transform), step - 1), []).append((inside[0], word))
                    before = marks[-1]
                late = [cycle for cycle in pending if cycle > before]
                if late:
                    self.error("region %d word %d: %d writes after its last read" % (region, word, len(late)))

    def check_pair_writes(self):
        """Writes at their place in the slots, and each word's distances."""
        for index, transform in enumerate(self.transforms):
            if not transform["valid"]:
                continue
            first = transform["first"]
            latency = []
            distances = []
            for pair in range(PAIRS):
                written = sorted(self.pair_writes.get((id(transform), pair), []))
                expected = sorted((first + PAIR_CYCLES * pair + cycle, word) for cycle, word in pair_writes(pair))
                if written != expected:
                    where = next((i for i, item in enumerate(zip(written, expected)) if item[0] != item[1]),
                                 min(len(written), len(expected)))
                    self.error("transform %d pair %d: %d writes, out of the slot schedule from write %d"
                               % (index, pair, len(written), where))
                least = None
                for cycle, word in written:
                    latency.append(cycle - transform["reads"][(pair, word)])
                    distance = transform["reads"][(pair + 1, word)] - cycle
                    if distance < LEAST_DISTANCE[pair]:
                        self.error("transform %d: word %d read by %s %d cycles after pair %d wrote it, least %d"
                                   % (index, word, step_name(pair + 1), distance, pair, LEAST_DISTANCE[pair]))
                    least = distance if least is None else min(least, distance)
                distances.append(least)
            if latency:
                transform["latency"] = (min(latency), max(latency))
            transform["distances"] = distances

    def check_counts(self):
        """2,048 reads and 2,048 writes of the region in stages 0 to 7."""
        for index, transform in enumerate(self.transforms):
            if not transform["valid"]:
                continue
            region = transform["region"]
            begin = transform["first"]
            end = begin + PAIR_CYCLES * (PAIRS - 1) + max(cycle for cycle, word in pair_writes(PAIRS - 1)) + 1
            reads = sum(1 for cycle, bank, port, operation, r, word in self.accesses
                        if operation == "R" and r == region and begin <= cycle < transform["steps"][FINAL][0])
            writes = sum(1 for cycle, bank, port, operation, r, word in self.accesses
                         if operation == "W" and r == region and begin <= cycle < end)
            transform["counts"] = (reads, writes)
            if (reads, writes) != (PAIRS * WORDS, PAIRS * WORDS):
                self.error("transform %d: %d reads and %d writes in stages 0 to 7, %d each expected"
                           % (index, reads, writes, PAIRS * WORDS))

    def check_fills(self):
        for index, transform in enumerate(self.transforms):
            if not transform["valid"]:
                continue
            words = [word for cycle, word in sorted(self.fills.get(id(transform), []))]
            if transform["kind"] == "forward":
                expected = list(range(WORDS))
                what = "capture"
            else:
                doppler = -transform["argument"] if self.negate else transform["argument"]
                expected = chain_order(doppler)
                what = "product at d %d" % transform["argument"]
            if words != expected:
                where = next((i for i, pair in enumerate(zip(words, expected)) if pair[0] != pair[1]), len(words))
                self.error("transform %d: %s writes out of order from write %d" % (index, what, where))

    # -----------------------------------------------------------------------
    # Spectrum memory
    # -----------------------------------------------------------------------

    def check_spectrum(self):
        events = [event for event in self.log.spectrum_events if event[3] != "C"]
        codes = len(self.log.spectrum_events) - len(events)
        self.note("%d code word writes to the spectrum memory" % codes)
        for index, transform in enumerate(self.transforms):
            chunk = events[WORDS * index:WORDS * (index + 1)]
            if len(chunk) < WORDS:
                self.error("transform %d: %d spectrum accesses, %d expected" % (index, len(chunk), WORDS))
                break
            operations = {event[1] + event[3] for event in chunk}
            addresses = [event[2] for event in chunk]
            if transform["kind"] == "forward":
                if operations != {"WS"} or addresses != spectrum_order():
                    self.error("transform %d: stage 8 spectrum writes not in bin order of the butterflies" % index)
                first, last = chunk[0][0], chunk[-1][0]
                stage = transform["steps"][FINAL]
                if transform["valid"] and not (stage[0] <= first and last <= stage[1] + 64):
                    self.error("transform %d: spectrum writes outside its stage 8" % index)
            else:
                doppler = -transform["argument"] if self.negate else transform["argument"]
                if operations != {"R-"} or addresses != chain_order(doppler):
                    where = next((i for i, pair in enumerate(zip(addresses, chain_order(doppler)))
                                  if pair[0] != pair[1]), 0)
                    self.error("transform %d: product reads at d %d not in chain order from read %d"
                               % (index, transform["argument"], where))
                if chunk[-1][0] >= transform["first"]:
                    self.error("transform %d: product reads after its stage 0 began" % index)
            transform["spectrum"] = (chunk[0][0], chunk[-1][0])
        if len(events) > WORDS * len(self.transforms):
            self.error("%d spectrum accesses beyond the transforms'" % (len(events) - WORDS * len(self.transforms)))

    # -----------------------------------------------------------------------
    # Run
    # -----------------------------------------------------------------------

    def run(self):
        if self.log.period is None:
            self.error("the bench did not start")
            return
        if self.log.verdict is None:
            self.error("the bench did not finish")
        for line in self.log.unknown[:5]:
            self.error("unknown access: " + line)
        if not self.map_banks():
            return
        self.decode()
        self.check_ports()
        self.split_transforms()
        self.check_words()
        self.check_pair_writes()
        self.check_counts()
        self.check_fills()
        self.check_spectrum()

    def table(self):
        lines = ["%-3s  %-8s  %4s  %6s  %6s  %6s  %-12s  %-7s  %-15s  %-14s" % (
            "#", "kind", "d", "region", "first", "last", "reads/writes", "latency", "least distance", "spectrum")]
        for index, transform in enumerate(self.transforms):
            argument = transform["argument"] if transform["kind"] == "inverse" else ""
            counts = "%d/%d" % transform["counts"] if "counts" in transform else ".."
            latency = "%d..%d" % transform["latency"] if "latency" in transform else ".."
            distances = "/".join(str(value) for value in transform.get("distances", [])) or ".."
            spectrum = "%d..%d" % transform["spectrum"] if "spectrum" in transform else ".."
            lines.append("%-3d  %-8s  %4s  %6d  %6d  %6d  %-12s  %-7s  %-15s  %-14s" % (
                index, transform["kind"], argument, transform["region"], transform["first"], transform["last"],
                counts, latency, distances, spectrum))
        return lines


def main():
    parser = argparse.ArgumentParser(description="Check the partition's SRAM accesses against the schedule")
    parser.add_argument("log", help="simulation log with the probes' lines")
    parser.add_argument("--report", help="report file")
    parser.add_argument("--negate-doppler", action="store_true",
                        help="expect the product chains of -d, which must fail at every d but 0 and -256")
    arguments = parser.parse_args()

    checker = Checker(Log(arguments.log), arguments.negate_doppler)
    try:
        checker.run()
    except (KeyError, IndexError, TypeError) as fault:
        checker.error("the check stopped on the accesses seen: %s %s" % (type(fault).__name__, fault))

    lines = ["bank order check of %s" % arguments.log, ""]
    lines += ["note: " + text for text in checker.notes]
    lines += [""] + checker.table() + [""]
    lines += ["bench: %s" % (checker.log.verdict or "no verdict")]
    lines += ["error: " + text for text in checker.errors[:50]]
    if len(checker.errors) > 50:
        lines.append("error: %d more" % (len(checker.errors) - 50))
    accesses = len(checker.log.bank_events) + len(checker.log.spectrum_events)
    bench = "bench passed" if (checker.log.verdict or "").startswith("BENCH PASS") else "bench failed"
    if checker.errors:
        verdict = "BANK ORDER FAIL: %d errors in %d transforms, %s, first: %s" % (
            len(checker.errors), len(getattr(checker, "transforms", [])), bench, checker.errors[0])
    else:
        verdict = "BANK ORDER PASS: %d transforms, %d accesses in schedule order, %s" % (
            len(checker.transforms), accesses, bench)
    lines.append(verdict)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print(verdict)
    return 1 if checker.errors else 0


if __name__ == "__main__":
    sys.exit(main())
