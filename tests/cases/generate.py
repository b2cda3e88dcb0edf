#!/usr/bin/env python3
"""Generate the test case folders of tests/cases from the reference model."""

import random
import shutil
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "model"))

import pme_model as model  # noqa: E402

SEGMENT = model.SEGMENT_BYTES
PRINTABLE = bytes(range(0x20, 0x7F))

WORKLOAD_RULES = [
    # HTTP
    b"GET /", b"POST /", b"HTTP/1.1", b"HTTP/1.0", b"Host: ", b"User-Agent: ",
    b"Cookie: ", b"Content-Length: ", b"Content-Type: ", b"chunked",
    b"\r\n\r\n", b"Referer: ", b"Authorization: ", b"Transfer-Encoding",
    b"/cgi-bin/", b"/wp-admin", b".php?", b"phpinfo", b"/admin/", b"login.php",
    # path traversal
    b"../", b"../../", b"..%2f", b"%2e%2e/", b"..\\", b"/etc/passwd", b"/etc/shadow",
    b"/proc/self/", b"passwd", b"shadow", b"boot.ini", b"win.ini", b"%00", b"%0d%0a",
    # shell
    b"/bin/sh", b"/bin/bash", b"bash -i", b"sh -c", b"; sh", b"| sh", b"&& id",
    b"wget http", b"curl -s", b"chmod 777", b"rm -rf", b"/tmp/",
    b"nc -e", b"uname -a", b"cat /etc/", b"base64 -d", b"python -c", b"perl -e",
    b"/dev/tcp/", b"busybox", b"tftp ", b"nohup ", b"cmd.exe", b"powershell",
    # SQL
    b"select ", b"union select", b"union all", b"' or '1'='1", b"or 1=1",
    b"drop table", b"insert into", b"information_", b"sleep(", b"benchmark(",
    b"waitfor delay", b"xp_cmdshell", b"' --", b"concat(", b"char(",
    b"order by", b"from users",
    # script
    b"<script", b"</script>", b"script", b"javascript:", b"onerror=", b"onload=",
    b"alert(", b"document.cookie", b"eval(", b"<iframe", b"src=http",
]

RELOAD_FIRST_RULES = [
    b"SSH-2.0-", b"220 ", b"USER ", b"PASS ", b"RETR ", b"STOR ", b"EHLO ",
    b"MAIL FROM:", b"RCPT TO:", b"AUTH LOGIN", b"STARTTLS", b"QUIT", b"PASV",
]

RELOAD_SECOND_RULES = [
    b"MZ\x90\x00", b"\x7fELF", b"PK\x03\x04", b"%PDF-", b"\x1f\x8b\x08", b"GIF89a",
    b"\x89PNG", b"JFIF", b"#!/bin/", b"<?php", b"<%@", b"eval(base64", b"exec(",
    b"system(", b"ELF\x02",
]

WORST_RULES = [b"a" * 63 + b"b", b"abc", b"bab", b"cca"]

BACKPRESSURE_RULES = [b"e", b"t", b"et", b"tee", b"eta"]


# Streams

def flow_segments(flow, text, start=0, eof=True):
    """Cut one flow's text into segments from segment offset start."""
    segments = []
    for position in range(0, len(text), SEGMENT):
        chunk = text[position:position + SEGMENT]
        last = position + SEGMENT >= len(text)
        segments.append(model.Segment(flow, start + position // 16, chunk, eof and last))
    return segments


def interleave(rng, queues):
    """Rounds of one segment from every flow that has one, shuffled each round."""
    queues = [list(queue) for queue in queues if queue]
    stream = []
    while queues:
        rng.shuffle(queues)
        for queue in queues:
            stream.append(queue.pop(0))
        queues = [queue for queue in queues if queue]
    return stream


def flow_ids(rng, per_lane, forced=(), exclude=()):
    """Flow IDs with per_lane slots in every lane, forced ones first."""
    taken = set(exclude)
    chosen = {lane: [] for lane in range(model.LANES)}
    for flow in forced:
        chosen[flow % model.LANES].append(flow)
        taken.add(flow)
    for lane in range(model.LANES):
        while len(chosen[lane]) < per_lane:
            flow = rng.randrange(512) * model.LANES + lane
            if flow not in taken:
                taken.add(flow)
                chosen[lane].append(flow)
    return [flow for lane in range(model.LANES) for flow in chosen[lane]]


def text_with_rules(rng, length, rules, density=1 / 80):
    """Printable text with rules and rule prefixes written in, some on segment edges."""
    text = bytearray(rng.choice(PRINTABLE) for _ in range(length))

    def put(end, rule):
        start = end - len(rule) + 1
        if start >= 0 and end < length:
            text[start:end + 1] = rule

    for _ in range(int(length * density)):
        rule = rng.choice(rules)
        if rng.random() < 0.3:
            rule = rule[:rng.randint(1, len(rule))]
        put(rng.randrange(length), rule)

    # rules across a segment boundary, and ending on a segment's last byte
    boundaries = range(SEGMENT, length, SEGMENT)
    for boundary in boundaries:
        if rng.random() < 0.4:
            rule = rng.choice([rule for rule in rules if len(rule) > 3])
            put(boundary + rng.randint(0, len(rule) - 2), rule)
    for boundary in boundaries:
        if rng.random() < 0.4:
            put(boundary - 1, rng.choice(rules))
    if rng.random() < 0.5:
        put(length - 1, rng.choice(rules))
    return bytes(text)


# Files

def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def beat_value(beat):
    flags = (int(beat.last) << 1) | int(beat.eof)
    return (beat.flow << 156) | (beat.offset << 136) | (flags << 132) | (beat.bytes << 128) | beat.data


def event_value(event):
    return (event.flow << 32) | (event.offset << 10) | event.node


def lane_counter_values(lanes):
    values = []
    for lane in lanes:
        values += [lane.bytes & 0xFFFFFFFF, lane.segments & 0xFFFFFFFF,
                   lane.events & 0xFFFFFFFF, lane.hops & 0xFFFFFFFF, 0]
    return values


def write_case(folder, automaton, segments, earlier=None):
    """Scan a stream from the root and write its folder; earlier adds prior lane counts."""
    model.check_words(automaton)
    folder.mkdir(parents=True, exist_ok=True)
    beats = model.stream_beats(segments)
    result = model.scan(automaton.nodes, automaton.classes, segments)
    events = model.sorted_events(result.events)
    total = result.total()

    lanes = [model.Counts() for _ in range(model.LANES)]
    for number, lane in enumerate(lanes):
        lane.add(result.lanes[number])
        if earlier is not None:
            lane.add(earlier[number])

    write_lines(folder / "nodes.hex", automaton.nodes, 32)
    write_lines(folder / "classes.hex", automaton.classes, 2)
    write_lines(folder / "beats.hex", [beat_value(beat) for beat in beats], 42)
    write_lines(folder / "events.hex", [event_value(event) for event in events], 11)
    write_lines(folder / "meta.hex", [
        len(beats), len(events), total.bytes, total.fetches, automaton.node_count,
        len(segments), total.hops, max(lane.fetches for lane in result.lanes),
    ], 8)
    write_lines(folder / "counters.hex", lane_counter_values(lanes), 8)
    return result, lanes


def summary(name, automaton, segments, result):
    total = result.total()
    ends = {}
    for segment in segments:
        last = segment.offset * 16 + len(segment.data) - 1
        ends[(segment.flow, last)] = segment.eof
    pending = sum(1 for event in result.events if ends.get((event.flow, event.offset)) is False)
    final = sum(1 for event in result.events if ends.get((event.flow, event.offset)) is True)
    across = 0
    for event in result.events:
        length = len(automaton.labels[event.node])
        if (event.offset % SEGMENT) + 1 < length:
            across += 1
    busiest = max(lane.fetches for lane in result.lanes)
    line = (f"{name:22} beats {len(model.stream_beats(segments)):6d}  events {total.events:6d}  "
            f"bytes {total.bytes:6d}  fetches {total.fetches:6d}  hops {total.hops:6d}  "
            f"nodes {automaton.node_count:4d}  busiest lane {busiest:6d}  "
            f"pending {pending:3d}  eof-fetch {final:3d}  across {across:3d}")
    print(line)


# Cases

def workload(root, automaton):
    rng = random.Random(101)
    flows = flow_ids(rng, 16, forced=(0, 4 * 8, 5 * 8, 6 * 8, 7 * 8, 511 * 8 + 7, 9 * 8 + 3, 8 * 8 + 3))
    queues = []
    for flow in flows:
        count = rng.choices(range(8, 13), weights=[1, 1, 2, 3, 3])[0]
        length = (count - 1) * SEGMENT + rng.randint(1, SEGMENT - 1)
        queues.append(flow_segments(flow, text_with_rules(rng, length, automaton.rules)))
    segments = interleave(rng, queues)
    result, _ = write_case(root / "workload", automaton, segments)
    summary("workload", automaton, segments, result)


def peak(root, automaton):
    rng = random.Random(102)
    idle = bytes(byte for byte in range(256) if automaton.classes[byte] == 0)
    queues = []
    for flow in flow_ids(rng, 16):
        count = rng.choice([15, 16])
        length = (count - 1) * SEGMENT + rng.randint(1, SEGMENT - 1)
        queues.append(flow_segments(flow, bytes(rng.choice(idle) for _ in range(length))))
    segments = interleave(rng, queues)
    result, _ = write_case(root / "peak", automaton, segments)
    if result.total().hops or result.events:
        raise ValueError("peak stream leaves the root")
    summary("peak", automaton, segments, result)


def worst(root):
    rng = random.Random(103)
    automaton = model.compile(WORST_RULES)
    queues = []
    for flow in flow_ids(rng, 4):
        queues.append(flow_segments(flow, b"a" * (8 * SEGMENT - 1) + b"b"))
    segments = interleave(rng, queues)
    result, _ = write_case(root / "worst", automaton, segments)
    summary("worst", automaton, segments, result)


def packet(root, automaton):
    rng = random.Random(104)
    flows = flow_ids(rng, 2)
    order = [flows[2 * lane + turn] for turn in range(2) for lane in range(model.LANES)]
    segments = []
    for flow in order:
        length = 23 * SEGMENT + rng.randint(1, SEGMENT)
        segments += flow_segments(flow, text_with_rules(rng, length, automaton.rules))
    result, _ = write_case(root / "packet", automaton, segments)
    summary("packet", automaton, segments, result)


def short(root, automaton):
    rng = random.Random(105)
    rules = automaton.rules
    by_lane = flow_ids(rng, 11)
    flows = iter(by_lane[lane * 11 + turn] for turn in range(11) for lane in range(model.LANES))
    queues = []

    # every length of a last segment
    for length in range(1, SEGMENT + 1):
        full = length % 3
        total = full * SEGMENT + length
        text = bytearray(rng.choice(PRINTABLE) for _ in range(total))
        if length % 4 != 3:
            fitting = [rule for rule in rules if len(rule) <= total]
            if fitting:
                rule = rng.choice(fitting)
                text[total - len(rule):] = rule
        queues.append(flow_segments(next(flows), bytes(text)))

    # one-byte flows on bytes that start a rule
    for byte in b"/GHsu<.%":
        queues.append(flow_segments(next(flows), bytes([byte])))

    # last byte of a rule alone in a one-byte last segment
    for rule in (b"/etc/passwd", b"union select", b"chmod 777"):
        text = bytes(rng.choice(PRINTABLE) for _ in range(SEGMENT - len(rule) + 1)) + rule
        queues.append(flow_segments(next(flows), text))

    # rule on the last byte of a full segment, then a one-byte last segment
    for rule in (b"/bin/bash", b"<script", b"../../"):
        text = bytes(rng.choice(PRINTABLE) for _ in range(SEGMENT - len(rule))) + rule + b"Z"
        queues.append(flow_segments(next(flows), text))

    # a flow ID used again: the first flow leaves a prefix that the second would complete
    for rule, cut in ((b"/etc/shadow", 8), (b"xp_cmdshell", 3), (b"drop table", 5), (b"/bin/sh", 1)):
        flow = next(flows)
        first = bytes(rng.choice(b"QWXYZ!") for _ in range(rng.randint(0, 70))) + rule[:cut]
        second = rule[cut:] + bytes(rng.choice(b"QWXYZ!") for _ in range(rng.randint(1, 90)))
        if model.direct_matches(rules, second):
            raise ValueError("second flow matches on its own")
        queues.append(flow_segments(flow, first) + flow_segments(flow, second))

    # offsets near the top of the 22-bit byte offset
    for start, rule in ((0x3FFF0, b"/etc/passwd"), (0x20000, b"HTTP/1.1")):
        text = bytearray(text_with_rules(rng, 4 * SEGMENT, rules))
        text[-len(rule):] = rule
        queues.append(flow_segments(next(flows), bytes(text), start=start))

    segments = interleave(rng, queues)
    result, _ = write_case(root / "short", automaton, segments)
    summary("short", automaton, segments, result)


def backpressure(root):
    rng = random.Random(106)
    automaton = model.compile(BACKPRESSURE_RULES)
    queues = []
    for flow in flow_ids(rng, 4):
        length = 3 * SEGMENT + rng.randint(SEGMENT // 2, SEGMENT)
        text = bytes(ord("e") if rng.random() < 0.9 else rng.choice(b"tTaxe ") for _ in range(length))
        queues.append(flow_segments(flow, text))
    segments = interleave(rng, queues)
    result, _ = write_case(root / "backpressure", automaton, segments)
    summary("backpressure", automaton, segments, result)


def reload(root):
    rng = random.Random(107)
    first = model.compile(RELOAD_FIRST_RULES)
    second = model.compile(RELOAD_SECOND_RULES)
    flows = flow_ids(rng, 2)
    closed, open_flows = flows[0::2], flows[1::2]

    # first stream: half the flows stay open, most on a rule's last byte
    queues = []
    for flow in closed:
        length = 3 * SEGMENT + rng.randint(1, SEGMENT)
        queues.append(flow_segments(flow, text_with_rules(rng, length, first.rules, 1 / 40)))
    for number, flow in enumerate(open_flows):
        text = bytearray(text_with_rules(rng, 3 * SEGMENT, first.rules, 1 / 40))
        if number % 4 != 3:
            rule = first.rules[number % len(first.rules)]
            text[-len(rule):] = rule
        queues.append(flow_segments(flow, bytes(text), eof=False))
    segments = interleave(rng, queues)
    result, lanes = write_case(root / "reload", first, segments)
    summary("reload", first, segments, result)

    # second stream: old open flows go on, closed IDs start again, new IDs join
    queues = []
    for flow in open_flows:
        length = 2 * SEGMENT + rng.randint(1, SEGMENT)
        queues.append(flow_segments(flow, text_with_rules(rng, length, second.rules, 1 / 40), start=12))
    for flow in closed[:4]:
        length = 2 * SEGMENT + rng.randint(1, SEGMENT)
        queues.append(flow_segments(flow, text_with_rules(rng, length, second.rules, 1 / 40)))
    for flow in flow_ids(rng, 2, exclude=flows):
        length = 2 * SEGMENT + rng.randint(1, SEGMENT)
        queues.append(flow_segments(flow, text_with_rules(rng, length, second.rules, 1 / 40)))
    segments = interleave(rng, queues)
    result, _ = write_case(root / "reload" / "second", second, segments, earlier=lanes)
    summary("reload/second", second, segments, result)


def reset(root, automaton):
    rng = random.Random(108)
    flows = flow_ids(rng, 4)
    queues = []
    for flow in flows:
        length = 7 * SEGMENT + rng.randint(1, SEGMENT - 1)
        queues.append(flow_segments(flow, text_with_rules(rng, length, automaton.rules)))
    segments = interleave(rng, queues)
    result, _ = write_case(root / "reset", automaton, segments)
    summary("reset", automaton, segments, result)

    queues = []
    for flow in flow_ids(rng, 2, exclude=flows):
        length = 2 * SEGMENT + rng.randint(1, SEGMENT)
        queues.append(flow_segments(flow, text_with_rules(rng, length, automaton.rules)))
    segments = interleave(rng, queues)
    result, _ = write_case(root / "reset" / "after", automaton, segments)
    summary("reset/after", automaton, segments, result)


def class_automaton(rules, table):
    """Compile rules given as class sequences, with every byte in a class of table."""
    symbolic = model.compile([bytes(rule) for rule in rules])
    if any(symbolic.classes[cls] not in (0, cls) for cls in range(model.CLASSES)):
        raise ValueError("rules skip a class, so the compiler numbers them afresh")
    members = {cls: [byte for byte in range(256) if table[byte] == cls] for cls in set(table)}
    first = {cls: members[cls][0] for cls in members}
    return model.Automaton(
        rules=[bytes(first[cls] for cls in rule) for rule in rules],
        classes=list(table),
        nodes=symbolic.nodes,
        labels=[bytes(first[cls] for cls in label) for label in symbolic.labels],
        outputs=symbolic.outputs,
    ), members


def alphabet(root):
    rng = random.Random(109)
    classes = range(1, 63)

    # every byte in one of the classes 1 to 62, four or five bytes each
    order = list(range(256))
    rng.shuffle(order)
    table = [0] * 256
    for position, byte in enumerate(order):
        table[byte] = classes[position % len(classes)]
    if sorted(set(table)) != list(classes):
        raise ValueError("alphabet table leaves a class empty")

    # A rule of every single class, so every consumed byte raises an event
    # whose node names its class. Filler rules under four prefixes push the
    # deeper nodes of the probe rules into every bank.
    singles = [(cls,) for cls in classes]
    starts = rng.sample(list(classes), 4 + 2 * model.LANES)
    prefixes = [(starts[n], rng.choice(classes)) for n in range(4)]
    probes = [(starts[4 + n],) + tuple(rng.choice(classes) for _ in range(11)) for n in range(2 * model.LANES)]
    prefix_set = {rule[:depth] for rule in singles + probes for depth in range(1, len(rule) + 1)}
    filler = []
    while True:
        rule = rng.choice(prefixes) + tuple(rng.choice(classes) for _ in range(rng.randint(2, 7)))
        added = {rule[:depth] for depth in range(1, len(rule) + 1)} - prefix_set
        if len(prefix_set) + len(added) + 1 > model.NODES:
            break
        prefix_set |= added
        filler.append(rule)
    rules = singles + probes + filler

    def check_banks(automaton, probe_rules, table):
        for rule in probe_rules:
            node = 0
            banks = set()
            for cls in rule:
                node = model.child_of(model.unpack_node(automaton.nodes[node]), table(cls))
                banks.add(node >> 8)
            if automaton.node_count != model.NODES or banks != {0, 1, 2, 3}:
                raise ValueError("an alphabet probe misses a node bank")

    def lane_texts(members, probe_rules, flows, length):
        """Every byte value once over the lane's flows, then random bytes with the probes written in."""
        values = list(range(256))
        rng.shuffle(values)
        share = 256 // flows
        texts = []
        for number in range(flows):
            tail = bytes(rng.randrange(256) for _ in range(length - share - rng.randrange(16)))
            texts.append(bytearray(values[number * share:(number + 1) * share]) + tail)
        for number, rule in enumerate(probe_rules):
            text = texts[number % flows]
            at = rng.randrange(share, len(text) - len(rule) + 1)
            text[at:at + len(rule)] = bytes(rng.choice(members[cls]) for cls in rule)
        if set(b"".join(texts)) != set(range(256)):
            raise ValueError("a lane misses a byte value")
        return [bytes(text) for text in texts]

    # first table: four flows a lane, two probes each
    automaton, members = class_automaton(rules, table)
    check_banks(automaton, probes, lambda cls: cls)
    flows = flow_ids(rng, 4)
    queues = []
    for lane in range(model.LANES):
        texts = lane_texts(members, probes[2 * lane:2 * lane + 2], 4, 160)
        for number, text in enumerate(texts):
            queues.append(flow_segments(flows[4 * lane + number], text))
    segments = interleave(rng, queues)
    result, lanes = write_case(root / "alphabet", automaton, segments)
    if result.total().events != result.total().bytes:
        raise ValueError("alphabet stream consumes a byte without an event")
    summary("alphabet", automaton, segments, result)

    # The second table complements every class, so every table bit takes both
    # values. The rules are the same bytes, so the first table's members spell them.
    second, _ = class_automaton([tuple(63 - cls for cls in rule) for rule in rules], [63 - cls for cls in table])
    check_banks(second, probes[0::2], lambda cls: 63 - cls)
    queues = []
    for lane in range(model.LANES):
        texts = lane_texts(members, probes[2 * lane:2 * lane + 1], 4, 96)
        for number, text in enumerate(texts):
            queues.append(flow_segments(flows[4 * lane + number], text))
    segments = interleave(rng, queues)
    result, _ = write_case(root / "alphabet" / "second", second, segments, earlier=lanes)
    if result.total().events != result.total().bytes:
        raise ValueError("second alphabet stream consumes a byte without an event")
    summary("alphabet/second", second, segments, result)


# Read-back check

def read_lines(path, digits, count=None):
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines):
        if len(line) != digits or line != line.lower() or any(c not in "0123456789abcdef" for c in line):
            raise ValueError(f"{path}:{number + 1}: not {digits} lower-case hex digits")
    if count is not None and len(lines) != count:
        raise ValueError(f"{path}: {len(lines)} lines, expected {count}")
    return [int(line, 16) for line in lines]


def check_case(folder, earlier=None):
    """Rebuild the stream from the files, scan it again and compare every file."""
    nodes = read_lines(folder / "nodes.hex", 32, model.NODES)
    classes = read_lines(folder / "classes.hex", 2, 256)
    beats = []
    for value in read_lines(folder / "beats.hex", 42):
        beats.append(model.Beat(
            flow=value >> 156,
            offset=(value >> 136) & 0xFFFFF,
            last=bool((value >> 133) & 1),
            eof=bool((value >> 132) & 1),
            bytes=(value >> 128) & 0xF,
            data=value & ((1 << 128) - 1),
        ))
        if (value >> 134) & 3 or beats[-1].offset >> 18:
            raise ValueError(f"{folder}: reserved beat bits set")
    events = [model.Event(value >> 32, (value >> 10) & 0x3FFFFF, value & 0x3FF)
              for value in read_lines(folder / "events.hex", 11)]
    meta = read_lines(folder / "meta.hex", 8, 8)
    counters = read_lines(folder / "counters.hex", 8, 5 * model.LANES)

    segments = model.beats_segments(beats)
    result = model.scan(nodes, classes, segments)
    expected = model.sorted_events(result.events)
    if events != expected:
        raise ValueError(f"{folder}: events.hex differs from a new scan")
    if [event.flow for event in events] != sorted(event.flow for event in events):
        raise ValueError(f"{folder}: events not sorted by flow")
    total = result.total()
    used = max((index for index, word in enumerate(nodes) if word), default=0) + 1
    if meta[:4] != [len(beats), len(events), total.bytes, total.fetches] or meta[4] < used \
            or meta[5:] != [len(segments), total.hops, max(lane.fetches for lane in result.lanes)]:
        raise ValueError(f"{folder}: meta.hex differs from a new scan")
    for lane in range(model.LANES):
        counts = result.lanes[lane]
        wanted = [counts.bytes, counts.segments, counts.events, counts.hops, 0]
        if earlier is not None:
            wanted = [value + old for value, old in zip(wanted, earlier[5 * lane:5 * lane + 5])]
        if counters[5 * lane:5 * lane + 5] != wanted:
            raise ValueError(f"{folder}: counters.hex lane {lane} differs from a new scan")
    return counters


def main():
    root = HERE
    for name in ("workload", "peak", "worst", "packet", "short", "backpressure", "reload", "reset", "alphabet"):
        shutil.rmtree(root / name, ignore_errors=True)

    automaton = model.compile(WORKLOAD_RULES)
    workload(root, automaton)
    peak(root, automaton)
    worst(root)
    packet(root, automaton)
    short(root, automaton)
    backpressure(root)
    reload(root)
    reset(root, automaton)
    alphabet(root)

    # the after stream adds no counts to a core reset, which clears them
    for name in ("workload", "peak", "worst", "packet", "short", "backpressure", "reset", "reset/after"):
        check_case(root / name)
    check_case(root / "reload" / "second", earlier=check_case(root / "reload"))
    check_case(root / "alphabet" / "second", earlier=check_case(root / "alphabet"))
    if (root / "reset" / "after" / "nodes.hex").read_bytes() != (root / "reset" / "nodes.hex").read_bytes():
        raise ValueError("reset/after automaton differs from reset")
    print("read-back check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
