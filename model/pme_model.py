#!/usr/bin/env python3
"""Reference model of the Dunnage-PME automaton compiler and lane scan."""

import argparse
import random
import sys
from dataclasses import dataclass, field
from typing import NamedTuple

LANES = 8
NODES = 1024
CLASSES = 64
SEGMENT_BYTES = 64
BEAT_BYTES = 16


class CompileError(ValueError):
    pass


@dataclass
class Automaton:
    rules: list
    classes: list
    nodes: list
    labels: list
    outputs: list

    @property
    def node_count(self):
        return len(self.labels)


class Segment(NamedTuple):
    flow: int
    offset: int
    data: bytes
    eof: bool


class Beat(NamedTuple):
    flow: int
    offset: int
    last: bool
    eof: bool
    bytes: int
    data: int


class Event(NamedTuple):
    flow: int
    offset: int
    node: int


@dataclass
class Counts:
    bytes: int = 0
    segments: int = 0
    events: int = 0
    hops: int = 0
    fetches: int = 0

    def add(self, other):
        self.bytes += other.bytes
        self.segments += other.segments
        self.events += other.events
        self.hops += other.hops
        self.fetches += other.fetches


@dataclass
class FlowState:
    node: int = 0
    transition: bool = False


@dataclass
class ScanResult:
    events: list
    flows: dict
    lanes: list = field(default_factory=lambda: [Counts() for _ in range(LANES)])

    def total(self):
        counts = Counts()
        for lane in self.lanes:
            counts.add(lane)
        return counts


# Node word fields

def pack_node(bitmap, base, fail, match):
    word = bitmap
    word |= base << 64
    word |= fail << 74
    word |= int(match) << 84
    word |= bin(bitmap & 0xFFFF).count("1") << 85
    word |= bin(bitmap & 0xFFFFFFFF).count("1") << 91
    word |= bin(bitmap & 0xFFFFFFFFFFFF).count("1") << 97
    return word


def unpack_node(word):
    return {
        "bitmap": word & ((1 << 64) - 1),
        "base": (word >> 64) & 0x3FF,
        "fail": (word >> 74) & 0x3FF,
        "match": (word >> 84) & 1,
        "prefix": [0, (word >> 85) & 0x3F, (word >> 91) & 0x3F, (word >> 97) & 0x3F],
    }


# Compiler

def compile(rules):
    rules = [bytes(rule) for rule in rules]
    for rule in rules:
        if not rule:
            raise CompileError("empty rule")

    used = sorted({byte for rule in rules for byte in rule})
    if len(used) > CLASSES - 1:
        raise CompileError(
            f"rules use {len(used)} distinct bytes, the class table holds {CLASSES - 1}")
    classes = [0] * 256
    for index, byte in enumerate(used):
        classes[byte] = index + 1

    # trie keyed by class
    children = [{}]
    labels = [b""]
    ends = [[]]
    for number, rule in enumerate(rules):
        node = 0
        for byte in rule:
            cls = classes[byte]
            if cls not in children[node]:
                children.append({})
                labels.append(labels[node] + bytes([byte]))
                ends.append([])
                children[node][cls] = len(children) - 1
            node = children[node][cls]
        ends[node].append(number)
    if len(children) > NODES:
        raise CompileError(f"automaton needs {len(children)} nodes, the banks hold {NODES}")

    # breadth-first layout, children in class order
    order = [0]
    index = {0: 0}
    head = 0
    while head < len(order):
        node = order[head]
        head += 1
        for cls in sorted(children[node]):
            child = children[node][cls]
            index[child] = len(order)
            order.append(child)

    # failure links in trie numbering
    fail = [0] * len(children)
    for node in order:
        for cls, child in children[node].items():
            if node == 0:
                fail[child] = 0
                continue
            target = fail[node]
            while target and cls not in children[target]:
                target = fail[target]
            fail[child] = children[target].get(cls, 0)

    outputs_trie = [[] for _ in children]
    for node in order:
        outputs_trie[node] = sorted(set(ends[node]) | set(outputs_trie[fail[node]] if node else []))

    nodes = [0] * NODES
    for node in order:
        bitmap = 0
        for cls in children[node]:
            bitmap |= 1 << cls
        base = index[children[node][min(children[node])]] if children[node] else 0
        nodes[index[node]] = pack_node(bitmap, base, index[fail[node]], bool(outputs_trie[node]))

    return Automaton(
        rules=rules,
        classes=classes,
        nodes=nodes,
        labels=[labels[node] for node in order],
        outputs=[outputs_trie[node] for node in order],
    )


# Lane step

def child_of(fields, cls):
    group = cls // 16
    below = (fields["bitmap"] >> (16 * group)) & ((1 << (cls % 16)) - 1)
    return fields["base"] + fields["prefix"][group] + bin(below).count("1")


def scan(nodes, classes, segments, flows=None):
    """Expected events of a segment stream, stepping the node words as a lane does."""
    decoded = [unpack_node(word) for word in nodes]
    result = ScanResult(events=[], flows={})
    state = {} if flows is None else flows

    for segment in segments:
        lane = result.lanes[segment.flow % LANES]
        counts = result.flows.setdefault(segment.flow, Counts())
        saved = state.setdefault(segment.flow, FlowState())
        node = saved.node
        transition = saved.transition
        start = segment.offset * BEAT_BYTES
        entered = start - 1
        position = 0
        fetches = hops = events = 0

        def fetch():
            nonlocal fetches, events
            fetches += 1
            fields = decoded[node]
            if transition and fields["match"]:
                result.events.append(Event(segment.flow, entered, node))
                events += 1
            return fields

        while position < len(segment.data):
            fields = fetch()
            cls = classes[segment.data[position]]
            if (fields["bitmap"] >> cls) & 1:
                node = child_of(fields, cls)
                if node >= NODES:
                    raise ValueError(f"child index {node} out of range")
                transition = True
                entered = start + position
                position += 1
            elif node:
                node = fields["fail"]
                transition = False
                hops += 1
            else:
                transition = False
                position += 1

        # seg_eof decides its last event with one more fetch; any other
        # segment looks its last node up in the lane's copy of the match flags
        if segment.eof:
            if transition:
                fetch()
            node = 0
        elif transition and decoded[node]["match"]:
            result.events.append(Event(segment.flow, entered, node))
            events += 1
        transition = False
        saved.node = node
        saved.transition = transition

        for target in (counts, lane):
            target.bytes += len(segment.data)
            target.segments += 1
            target.events += events
            target.hops += hops
            target.fetches += fetches

    return result


def sorted_events(events):
    """Events by flow ID, keeping each flow's own order."""
    return sorted(events, key=lambda event: event.flow)


# Beats

def segment_beats(segment):
    beats = []
    count = (len(segment.data) + BEAT_BYTES - 1) // BEAT_BYTES
    for number in range(count):
        chunk = segment.data[number * BEAT_BYTES:(number + 1) * BEAT_BYTES]
        last = number == count - 1
        eof = segment.eof and last
        beats.append(Beat(
            flow=segment.flow,
            offset=segment.offset + number,
            last=last,
            eof=eof,
            bytes=len(chunk) - 1 if eof else BEAT_BYTES - 1,
            data=int.from_bytes(chunk, "little"),
        ))
    return beats


def check_segment(segment):
    if not 0 <= segment.flow < 4096:
        raise ValueError(f"flow {segment.flow} out of range")
    if segment.offset % 4 or not 0 <= segment.offset < (1 << 18):
        raise ValueError(f"segment offset {segment.offset:#x} is not a segment start")
    length = len(segment.data)
    if not 1 <= length <= SEGMENT_BYTES or (length < SEGMENT_BYTES and not segment.eof):
        raise ValueError(f"flow {segment.flow}: segment of {length} bytes")
    if segment.offset + (length + BEAT_BYTES - 1) // BEAT_BYTES > (1 << 18):
        raise ValueError(f"flow {segment.flow}: segment runs past the offset range")


def stream_beats(segments):
    beats = []
    for segment in segments:
        check_segment(segment)
        beats.extend(segment_beats(segment))
    return beats


def beats_segments(beats):
    """Rebuild segments from a beat list, as the steering stage groups them.

    A start beat inside an open segment ends that segment and begins another
    of the same flow, whatever flow the beat and those after it name.
    """
    segments = []
    current = None
    for beat in beats:
        if current is None:
            if beat.offset % 4:
                raise ValueError(f"flow {beat.flow}: beat at {beat.offset:#x} outside a segment")
            current = [beat.flow, beat.offset, bytearray(), False]
        elif beat.offset % 4 == 0:
            segments.append(Segment(current[0], current[1], bytes(current[2]), False))
            current = [current[0], beat.offset, bytearray(), True]
        elif ((beat.flow != current[0] and not current[3])
              or beat.offset != current[1] + len(current[2]) // BEAT_BYTES):
            raise ValueError(f"flow {beat.flow}: beat at {beat.offset:#x} breaks a segment")
        ends = beat.last or beat.offset % 4 == 3
        valid = beat.bytes + 1 if ends and beat.eof else BEAT_BYTES
        chunk = beat.data.to_bytes(BEAT_BYTES, "little")
        if any(chunk[valid:]):
            raise ValueError(f"flow {beat.flow}: data beyond the valid bytes")
        current[2].extend(chunk[:valid])
        if ends:
            segments.append(Segment(current[0], current[1], bytes(current[2]), beat.eof))
            current = None
    if current is not None:
        raise ValueError("stream ends inside a segment")
    return segments


# Textbook matcher for the self-test

def textbook_states(rules, text):
    """State label after every byte of a plain Aho-Corasick automaton."""
    goto = [{}]
    label = [b""]
    terminal = [False]
    for rule in rules:
        node = 0
        for byte in rule:
            if byte not in goto[node]:
                goto.append({})
                label.append(label[node] + bytes([byte]))
                terminal.append(False)
                goto[node][byte] = len(goto) - 1
            node = goto[node][byte]
        terminal[node] = True
    fail = [0] * len(goto)
    output = terminal[:]
    queue = list(goto[0].values())
    while queue:
        node = queue.pop(0)
        for byte, child in goto[node].items():
            target = fail[node]
            while target and byte not in goto[target]:
                target = fail[target]
            fail[child] = goto[target].get(byte, 0)
            output[child] = output[child] or output[fail[child]]
            queue.append(child)
    states = []
    node = 0
    for byte in text:
        while node and byte not in goto[node]:
            node = fail[node]
        node = goto[node].get(byte, 0)
        states.append((label[node], output[node]))
    return states


def direct_matches(rules, text):
    found = set()
    for number, rule in enumerate(rules):
        start = text.find(rule)
        while start >= 0:
            found.add((start + len(rule) - 1, number))
            start = text.find(rule, start + 1)
    return found


def require(condition, message):
    if not condition:
        raise ValueError(message)


def check_words(automaton):
    """Structure of the node words: consecutive children, counts, links."""
    count = automaton.node_count
    seen = {0}
    for index in range(count):
        fields = unpack_node(automaton.nodes[index])
        classes_set = [cls for cls in range(CLASSES) if (fields["bitmap"] >> cls) & 1]
        for rank, cls in enumerate(classes_set):
            child = child_of(fields, cls)
            require(child == fields["base"] + rank, "children are not consecutive")
            require(child < count and child not in seen, "child index reused")
            seen.add(child)
            label = automaton.labels[child]
            require(label[:-1] == automaton.labels[index], "child label")
            require(automaton.classes[label[-1]] == cls, "child class")
        require(fields["fail"] < count, "failure link out of range")
        require(fields["match"] == bool(automaton.outputs[index]), "match flag")
        require((automaton.nodes[index] >> 103) == 0, "upper bits")
        require(0 not in classes_set, "class 0 transition")
    require(len(seen) == count, "unreachable node")
    require(all(word == 0 for word in automaton.nodes[count:]), "unused node words")


def random_stream(rng, texts):
    """Cut flow texts into segments and interleave them at random."""
    pending = []
    for flow, parts in texts.items():
        queue = []
        for start, text in parts:
            for position in range(0, len(text), SEGMENT_BYTES):
                queue.append(Segment(flow, (start + position) // BEAT_BYTES,
                                     text[position:position + SEGMENT_BYTES],
                                     position + SEGMENT_BYTES >= len(text)))
        pending.append(queue)
    segments = []
    while pending:
        queue = rng.choice(pending)
        segments.append(queue.pop(0))
        if not queue:
            pending.remove(queue)
    return segments


def self_test(trials, seed, verbose):
    rng = random.Random(seed)
    failures = 0

    def report(message):
        nonlocal failures
        failures += 1
        if verbose or failures <= 5:
            print(message)

    for trial in range(trials):
        alphabet = bytes(rng.sample(b"abcdexyz/.0", rng.randint(2, 6)))
        noise = alphabet + b"q~\x00"
        rules = sorted({bytes(rng.choice(alphabet) for _ in range(rng.randint(1, 7)))
                        for _ in range(rng.randint(1, 25))})
        automaton = compile(rules)
        try:
            check_words(automaton)
        except ValueError as error:
            report(f"trial {trial}: node words: {error}")

        # every flow ID may carry a second flow after its seg_eof
        texts = {}
        for flow in rng.sample(range(4096), rng.randint(1, 12)):
            parts = []
            for number in range(rng.choice([1, 1, 2])):
                start = number * 65536 + rng.choice([0, 64, 640])
                text = bytes(rng.choice(noise if rng.random() < 0.1 else alphabet)
                             for _ in range(rng.randint(1, 400)))
                parts.append((start, text))
            texts[flow] = parts
        segments = random_stream(rng, texts)
        if beats_segments(stream_beats(segments)) != segments:
            report(f"trial {trial}: beats do not rebuild their segments")
        result = scan(automaton.nodes, automaton.classes, segments)

        for flow, parts in texts.items():
            events = [event for event in result.events if event.flow == flow]
            extra_fetches = 0
            for start, text in parts:
                inside = [event for event in events if start <= event.offset < start + len(text)]
                observed = [(event.offset, automaton.labels[event.node]) for event in inside]
                states = textbook_states(rules, text)
                expected = [(start + position, label)
                            for position, (label, output) in enumerate(states) if label and output]
                if observed != expected:
                    report(f"trial {trial} flow {flow}: events differ from the textbook matcher\n"
                           f"  rules    {rules}\n  model    {observed[:6]}\n  textbook {expected[:6]}")
                expanded = {(event.offset - start, automaton.rules[number])
                            for event in inside for number in automaton.outputs[event.node]}
                direct = {(position, rules[number]) for position, number in direct_matches(rules, text)}
                if expanded != direct:
                    report(f"trial {trial} flow {flow}: expanded rules differ from a direct search")
                extra_fetches += 1 if states[-1][0] else 0
            if len(events) != sum(1 for event in events
                                  if any(start <= event.offset < start + len(text) for start, text in parts)):
                report(f"trial {trial} flow {flow}: event outside the flow's bytes")
            counts = result.flows[flow]
            length = sum(len(text) for _, text in parts)
            if counts.bytes != length or counts.hops > counts.bytes:
                report(f"trial {trial} flow {flow}: byte or hop count wrong")
            if counts.fetches != counts.bytes + counts.hops + extra_fetches:
                report(f"trial {trial} flow {flow}: fetch count wrong")
            if counts.events != len(events):
                report(f"trial {trial} flow {flow}: event count wrong")

        total = result.total()
        if total.fetches != sum(counts.fetches for counts in result.flows.values()):
            report(f"trial {trial}: lane and flow fetch counts differ")

    # a start beat cuts flow 16's segment after its second beat
    text = bytes(range(64, 128))
    beats = stream_beats([Segment(16, 0, text, False), Segment(5, 40, text[:48], True)])
    cut = beats[:2] + beats[4:]
    expected = [Segment(16, 0, text[:32], False), Segment(16, 40, text[:48], True)]
    if beats_segments(cut) != expected:
        report("a start beat inside an open segment does not begin a segment of its flow")

    # compile limits
    try:
        compile([bytes([byte]) for byte in range(1, 65)])
        report("compile accepted 64 distinct bytes")
    except CompileError:
        pass
    try:
        compile([bytes([97 + n % 26, 97 + n // 26 % 26, 48 + n % 10]) * 3 for n in range(200)])
        report("compile accepted more than 1,024 nodes")
    except CompileError:
        pass

    print(f"self-test: {trials} trials, {failures} failures")
    return failures == 0


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true", help="compare with a textbook matcher")
    parser.add_argument("--trials", type=int, default=300)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--verbose", action="store_true")
    parser.add_argument("--rules", nargs="*", help="rules to compile and list")
    args = parser.parse_args(argv)

    if args.self_test:
        if args.trials < 1:
            parser.error("--trials must be at least 1")
        return 0 if self_test(args.trials, args.seed, args.verbose) else 1
    if args.rules:
        automaton = compile([rule.encode() for rule in args.rules])
        for index in range(automaton.node_count):
            fields = unpack_node(automaton.nodes[index])
            rules = [automaton.rules[number].decode(errors="replace") for number in automaton.outputs[index]]
            print(f"{index:4d} {automaton.labels[index]!r:24} base {fields['base']:4d} "
                  f"fail {fields['fail']:4d} match {fields['match']} {rules}")
        return 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
