#!/usr/bin/env python3
# Word-level functional model of ptf_top, without cycle timing (no request timing, underrun or overrun).

import argparse
import functools
import itertools
import json
import random
import sys

# FRAME FORMAT
WORDS_PER_FRAME = 256
SLOTS_PER_WORD = 16
SLOTS_PER_FRAME = WORDS_PER_FRAME * SLOTS_PER_WORD
SUBCARRIERS = 8
MIN_PILOT_PERIOD = 16
MAX_TRAIN_LENGTH = 16

# PATTERN GENERATOR
PRBS_WIDTH = 23
PRBS_MASK = (1 << PRBS_WIDTH) - 1

# MARKERS AND ALIGNMENT
MARKER_PREFIX = 0x9B3CE5A17D24C86F0A53B1E94F72D6
MARKER_CODE = 0b10110
MIN_MARKER_PERIOD = 16
DEFAULT_MARKER_PERIOD = 1024
LOCK_MARKERS = 3
LOSS_MISSES = 3
DESKEW_DEPTH = 8
SKEW_TOLERANCE = DESKEW_DEPTH - 2

# REGISTER FIELD WIDTHS
FIELD_BITS = {
    "marker_period": 16,
    "pilot_period": 13,
    "train_phase": 8,
    "train_length": 5,
    "seed": 23,
}


def check_field(name, value):
    if not 0 <= value < 1 << FIELD_BITS[name]:
        raise ValueError(f"{name} {value} does not fit its {FIELD_BITS[name]}-bit field")


def default_subcarrier(subcarrier):
    return {
        "pilot_period": 0,
        "train_phase": 0,
        "train_length": 16,
        "seed": 0xABCDE << 3 | subcarrier,
    }


# SCHEDULE

def schedule(pilot_period, train_phase, train_length):
    check_field("pilot_period", pilot_period)
    check_field("train_phase", train_phase)
    check_field("train_length", train_length)

    period = max(pilot_period, MIN_PILOT_PERIOD) if pilot_period else 0
    length = min(train_length, MAX_TRAIN_LENGTH)

    masks = []
    for w in range(WORDS_PER_FRAME):
        if (w - train_phase) % WORDS_PER_FRAME < length:
            masks.append((1 << SLOTS_PER_WORD) - 1)
            continue
        mask = 0
        if period:
            for j in range(SLOTS_PER_WORD):
                if (SLOTS_PER_WORD * w + j) % period == 0:
                    mask |= 1 << j
        masks.append(mask)

    inserted = sum(bin(mask).count("1") for mask in masks)
    return masks, inserted


# PATTERN

@functools.lru_cache(maxsize=64)
def pattern(seed):
    check_field("seed", seed)

    state = seed
    words = []
    for _ in range(WORDS_PER_FRAME):
        word = 0
        for j in range(SLOTS_PER_WORD):
            symbol = 0
            for _ in range(8):
                bit = (state >> 22 ^ state >> 17) & 1
                state = (state << 1 | bit) & PRBS_MASK
                symbol = symbol << 1 | bit
            word |= symbol << 8 * j
        words.append(word)
    return tuple(words)


# EXPANSION

def expand(payload, masks, seed, frames):
    symbols = iter(payload)
    patterns = pattern(seed) if frames else ()

    words = []
    for frame_index in range(frames):
        for w in range(WORDS_PER_FRAME):
            word = 0
            for j in range(SLOTS_PER_WORD):
                if masks[w] >> j & 1:
                    symbol = patterns[w] >> 8 * j & 0xFF
                else:
                    symbol = next(symbols, None)
                    if symbol is None:
                        raise ValueError(f"payload ends in frame {frame_index} at word {w} slot {j}")
                    if not 0 <= symbol <= 0xFF:
                        raise ValueError(f"payload symbol {symbol} is not a byte")
                word |= symbol << 8 * j
            words.append(word)
    return words


def line_words(subcarrier_words):
    if len(subcarrier_words) != SUBCARRIERS:
        raise ValueError(f"line words need {SUBCARRIERS} subcarriers, got {len(subcarrier_words)}")

    lines = []
    for words in zip(*subcarrier_words):
        line = 0
        for s, word in enumerate(words):
            for t in range(SLOTS_PER_WORD):
                line |= (word >> 8 * t & 0xFF) << 64 * t + 8 * s
        lines.append(line)
    return lines


# PAYLOAD AND WORD PACKING

def bench_payload(subcarrier):
    return ((37 * n + 11 * subcarrier + 3) % 256 for n in itertools.count())


def words_to_symbols(words):
    for word in words:
        for i in range(SLOTS_PER_WORD):
            yield word >> 8 * i & 0xFF


def symbols_to_words(symbols, count):
    symbols = iter(symbols)
    words = []
    for _ in range(count):
        word = 0
        for i in range(SLOTS_PER_WORD):
            word |= next(symbols) << 8 * i
        words.append(word)
    return words


# LANE STREAMS

def marker_word(lane):
    return MARKER_PREFIX << 8 | MARKER_CODE << 3 | lane


def lane_stream(lane, payload_words, marker_period, skew=0, phase=0):
    period = max(marker_period, MIN_MARKER_PERIOD)
    stream = [None] * skew
    position = -phase
    for word in payload_words:
        if position % period == 0:
            stream.append(marker_word(lane))
            position += 1
        stream.append(word)
        position += 1
    return stream


# MARKER LOCK

class MarkerLock:
    def __init__(self, lane, marker_period):
        self.marker = marker_word(lane)
        self.period = max(marker_period, MIN_MARKER_PERIOD)
        self.index = -1
        self.count = 0
        self.last = 0
        self.misses = 0
        self.locked = False

    def step(self, word):
        self.index += 1
        expected = self.count > 0 and self.index == self.last + self.period

        if self.locked:
            if not expected:
                return "payload"
            self.last = self.index
            if word == self.marker:
                self.misses = 0
                return "marker"
            self.misses += 1
            if self.misses < LOSS_MISSES:
                return "missed"
            self.locked = False
            self.count = 0
            return "lost"

        if expected and word == self.marker:
            self.count += 1
            self.last = self.index
            if self.count == LOCK_MARKERS:
                self.locked = True
                self.misses = 0
                return "locked"
        elif expected:
            self.count = 0
        elif word == self.marker:
            # A marker off the expected position starts a new count from itself.
            self.count = 1
            self.last = self.index
        return "search"


# FRAMER

# One applied set holds for the whole run. Apply, enable and reset events are not modeled.

class Release:
    def __init__(self, tick, payload):
        self.tick = tick
        self.end = None
        self.payload = payload
        self.expanded = []
        self.frames = []


def framer(lanes, marker_period=DEFAULT_MARKER_PERIOD, subcarriers=None):
    check_field("marker_period", marker_period)
    if len(lanes) != SUBCARRIERS:
        raise ValueError(f"the framer needs {SUBCARRIERS} lanes, got {len(lanes)}")
    if subcarriers is None:
        subcarriers = [default_subcarrier(s) for s in range(SUBCARRIERS)]

    schedules = [schedule(c["pilot_period"], c["train_phase"], c["train_length"]) for c in subcarriers]
    counts = sorted({inserted for _, inserted in schedules})
    if len(counts) != 1:
        raise ValueError(f"subcarriers insert different symbol counts per frame: {counts}")
    payload_per_frame = SLOTS_PER_FRAME - counts[0]

    def close(release, tick):
        release.end = tick
        frames = min(len(words) for words in release.payload) * SLOTS_PER_WORD // payload_per_frame
        for s, config in enumerate(subcarriers):
            symbols = words_to_symbols(release.payload[s])
            release.expanded.append(expand(symbols, schedules[s][0], config["seed"], frames))
        lines = line_words(release.expanded)
        release.frames = [lines[f * WORDS_PER_FRAME:(f + 1) * WORDS_PER_FRAME] for f in range(frames)]

    locks = [MarkerLock(lane, marker_period) for lane in range(SUBCARRIERS)]
    state = "idle"
    holding = [False] * SUBCARRIERS
    stored = [[] for _ in range(SUBCARRIERS)]
    release = None
    releases = []
    events = []

    for tick in range(max(len(stream) for stream in lanes)):
        lost = False
        arrived = [False] * SUBCARRIERS

        # LANE WORDS OF THIS TICK
        for lane, stream in enumerate(lanes):
            word = stream[tick] if tick < len(stream) else None
            if word is None:
                continue
            kind = locks[lane].step(word)
            if kind == "locked":
                events.append((tick, "lock", lane))
            elif kind == "lost":
                events.append((tick, "lock_loss", lane))
                lost = True
            elif kind == "marker" and state == "armed":
                holding[lane] = True
                arrived[lane] = True
            elif kind == "payload" and state == "released":
                release.payload[lane].append(word)
            elif kind == "payload" and holding[lane]:
                stored[lane].append(word)

        # REALIGNMENT
        if lost and state == "released":
            close(release, tick)
            events.append((tick, "realign", None))
        if lost:
            state = "idle"
            holding = [False] * SUBCARRIERS
            stored = [[] for _ in range(SUBCARRIERS)]

        # ALIGNMENT
        # Markers of the tick in which the last lane locks are not held. The limit is checked
        # before the release, so a skew of exactly SKEW_TOLERANCE words is the largest that aligns.
        # A marker that arrives in the tick of a deskew failure is kept for the next attempt.
        if state == "idle" and all(lock.locked for lock in locks):
            state = "armed"
        elif state == "armed" and any(len(words) > SKEW_TOLERANCE for words in stored):
            events.append((tick, "deskew_fail", None))
            holding = arrived
            stored = [[] for _ in range(SUBCARRIERS)]
        elif state == "armed" and all(holding):
            events.append((tick, "release", None))
            release = Release(tick, stored)
            releases.append(release)
            state = "released"
            holding = [False] * SUBCARRIERS
            stored = [[] for _ in range(SUBCARRIERS)]

    if state == "released":
        close(release, None)

    return {"events": events, "releases": releases}


# CASE FILES

def load_case(path):
    with open(path) as handle:
        case = json.load(handle)
    unknown = set(case) - {"note", "frames", "subcarriers"}
    if unknown:
        raise ValueError(f"{path}: unknown keys {sorted(unknown)}")

    subcarriers = []
    for s, entry in enumerate(case["subcarriers"]):
        config = default_subcarrier(s)
        for key, value in entry.items():
            if key not in config:
                raise ValueError(f"{path}: unknown key {key} in subcarrier {s}")
            config[key] = int(value, 16) if key == "seed" else value
        schedule(config["pilot_period"], config["train_phase"], config["train_length"])
        check_field("seed", config["seed"])
        subcarriers.append(config)
    if len(subcarriers) != SUBCARRIERS:
        raise ValueError(f"{path}: {len(subcarriers)} subcarriers, expected {SUBCARRIERS}")
    counts = {schedule(c["pilot_period"], c["train_phase"], c["train_length"])[1] for c in subcarriers}
    if len(counts) != 1:
        raise ValueError(f"{path}: subcarriers insert different symbol counts per frame: {sorted(counts)}")

    return {"frames": case["frames"], "subcarriers": subcarriers}


def subcarrier_words(config, subcarrier, frames):
    masks, _ = schedule(config["pilot_period"], config["train_phase"], config["train_length"])
    return expand(bench_payload(subcarrier), masks, config["seed"], frames)


def case_lines(case):
    lines = []
    for s, config in enumerate(case["subcarriers"]):
        words = subcarrier_words(config, s, case["frames"])
        for index, word in enumerate(words):
            frame_index, w = divmod(index, WORDS_PER_FRAME)
            lines.append(f"EXP {s} {frame_index} {w} {word:032x}")
    return lines


# SELF-TEST

def self_test():
    failures = []
    checks = 0

    def check(name, got, expected):
        nonlocal checks
        checks += 1
        if got != expected:
            failures.append(name)
            print(f"FAIL {name}: got {repr(got)[:200]}, expected {repr(expected)[:200]}")

    # Pattern bytes
    # The first 18 output bits are seed[22:5] xor seed[17:0], so seed 0x55E6F0 gives 0xD2 0x71.
    # Seed 1 gives its first ones at steps 17 and 22.
    lane_0_word = pattern(0x55E6F0)[0]
    check("pattern seed 0x55E6F0 slot 0", lane_0_word & 0xFF, 0xD2)
    check("pattern seed 0x55E6F0 slot 1", lane_0_word >> 8 & 0xFF, 0x71)
    check("pattern seed 1 slots 0 to 2", pattern(1)[0] & 0xFFFFFF, 0x420000)
    check("pattern seed 0", set(pattern(0)), {0})
    check("pattern length", len(pattern(1)), WORDS_PER_FRAME)

    # Inserted counts
    check("count block of 16 at 0", schedule(0, 0, 16)[1], 256)
    check("count block of 16 at 240", schedule(0, 240, 16)[1], 256)
    check("count pilots every 16", schedule(16, 0, 0)[1], 256)
    check("count pilot period 5 acts as 16", schedule(5, 0, 0)[1], 256)
    check("count train length 31 acts as 16", schedule(0, 7, 31)[1], 256)
    check("count pilots every 100", schedule(100, 0, 0)[1], 41)
    check("count pilots every 32 with 8 training words", schedule(32, 0, 8)[1], 252)
    check("count nothing inserted", schedule(0, 0, 0)[1], 0)

    # Masks
    wrap_masks = schedule(0, 250, 16)[0]
    check("training block wraps", [w for w in range(256) if wrap_masks[w]], list(range(10)) + [250, 251, 252, 253, 254, 255])
    check("pilots every 24", schedule(24, 100, 0)[0][:4], [0x0001, 0x0100, 0x0000, 0x0001])
    check("pilots inside training", schedule(16, 0, 1)[0][:2], [0xFFFF, 0x0001])

    # Payload per frame
    for pilot_period, train_phase, train_length in [(0, 0, 16), (100, 0, 0), (32, 0, 8), (40, 200, 3)]:
        masks, inserted = schedule(pilot_period, train_phase, train_length)
        symbols = iter([n % 256 for n in range(SLOTS_PER_FRAME - inserted)])
        words = expand(symbols, masks, 1, 1)
        name = f"({pilot_period}, {train_phase}, {train_length})"
        check(f"payload symbols of a frame {name}", next(symbols, None), None)
        order = [word >> 8 * j & 0xFF for w, word in enumerate(words) for j in range(16) if not masks[w] >> j & 1]
        check(f"payload order {name}", order, [n % 256 for n in range(SLOTS_PER_FRAME - inserted)])

    # Expanded words
    masks = schedule(0, 0, 16)[0]
    words = expand(bench_payload(2), masks, 0x55E6F2, 2)
    check("training words carry the pattern", words[:16], list(pattern(0x55E6F2)[:16]))
    check("first payload word", words[16], symbols_to_words(bench_payload(2), 1)[0])
    check("pattern restarts each frame", words[256:272], list(pattern(0x55E6F2)[:16]))

    # Line words
    lines = line_words([[sum((16 * s + t) << 8 * t for t in range(16))] for s in range(8)])
    check("line word symbol of period 3 subcarrier 5", lines[0] >> 64 * 3 + 8 * 5 & 0xFF, 16 * 5 + 3)
    check("line word symbol of period 15 subcarrier 7", lines[0] >> 64 * 15 + 8 * 7 & 0xFF, 16 * 7 + 15)

    # Alignment at the skew tolerance
    period = 32
    skip = 3 * (period - 1)
    payload = [symbols_to_words(bench_payload(s), 700) for s in range(8)]
    block = schedule(0, 0, 16)[0]
    expected = line_words([expand(words_to_symbols(payload[s][skip:]), block, 0xABCDE << 3 | s, 2) for s in range(8)])

    lanes = [lane_stream(s, payload[s], period, skew=SKEW_TOLERANCE if s == 7 else 0) for s in range(8)]
    result = framer(lanes, period)
    kinds = [kind for _, kind, _ in result["events"]]
    check("skew at the tolerance has no deskew failure", kinds.count("deskew_fail"), 0)
    check("lane 0 locks at its third marker", result["events"][0], (2 * period, "lock", 0))
    check("release at the fourth marker of the late lane", [release.tick for release in result["releases"]], [3 * period + SKEW_TOLERANCE])
    check("frames after the release", result["releases"][0].frames, [expected[:256], expected[256:]])

    for position in range(200, 400, 9):
        lanes[2].insert(position, None)
    check("idle lane cycles after the release", framer(lanes, period)["releases"][0].frames, [expected[:256], expected[256:]])

    lanes = [lane_stream(s, payload[s], period, skew=SKEW_TOLERANCE + 1 if s == 7 else 0) for s in range(8)]
    kinds = [kind for _, kind, _ in framer(lanes, period)["events"]]
    check("skew beyond the tolerance never aligns", kinds.count("release"), 0)
    check("skew beyond the tolerance fails at every marker", kinds.count("deskew_fail") > 10, True)

    lanes = [lane_stream(s, payload[s], period, phase=period - 5 if s == 0 else 0) for s in range(8)]
    result = framer(lanes, period)
    kinds = [kind for _, kind, _ in result["events"]]
    check("early lane fails the first attempt", kinds[8:], ["deskew_fail", "release"])
    check("early lane aligns at the second attempt", result["releases"][0].tick, 4 * period)

    # Alignment at random skews within the tolerance
    # Below a marker period of 21 words a third attempt can be needed, so the sweep starts above it.
    generator = random.Random(1)
    slow = []
    for period in [24, 64]:
        for _ in range(100):
            skews = [generator.randint(0, SKEW_TOLERANCE) for _ in range(8)]
            starts = [generator.randint(0, 2 * period) for _ in range(8)]
            lanes = [lane_stream(s, range(6 * period), period, skew=starts[s], phase=(skews[s] - starts[s]) % period) for s in range(8)]
            kinds = [kind for _, kind, _ in framer(lanes, period)["events"]]
            if "release" not in kinds or kinds[:kinds.index("release")].count("deskew_fail") > 1:
                slow.append((period, skews, starts))
    check("skews within the tolerance align at the first or second attempt", slow, [])

    # Marker lock
    period = 32
    words = list(payload[2])
    words[100] = marker_word(2)
    lanes = [lane_stream(s, words if s == 2 else payload[s], period) for s in range(8)]
    released = framer(lanes, period)["releases"][0].payload[2]
    check("marker value passes as payload", released[100 - skip], marker_word(2))

    for missing, losses in [(2, 0), (3, 1)]:
        lanes = [lane_stream(s, payload[s], period) for s in range(8)]
        for number in range(missing):
            lanes[3][(10 + number) * period] = 0
        result = framer(lanes, period)
        kinds = [kind for _, kind, _ in result["events"]]
        check(f"{missing} missing markers give {losses} lock losses", kinds.count("lock_loss"), losses)
        check(f"{missing} missing markers give {1 + losses} releases", len(result["releases"]), 1 + losses)
    check("lock loss ends the release", result["releases"][0].end, 12 * period)
    check("lane 3 locks again three markers later", [event for event in result["events"] if event[1] == "lock" and event[0] > 12 * period], [(15 * period, "lock", 3)])
    check("realignment on the next marker", result["releases"][1].tick, 16 * period)

    lanes = [lane_stream(s, payload[s], period) for s in range(8)]
    lanes[4][period] = 0
    locks = [event for event in framer(lanes, period)["events"] if event[1] == "lock" and event[2] == 4]
    check("missing marker restarts the search", locks, [(4 * period, "lock", 4)])

    lanes = [lane_stream(s, payload[s], period) for s in range(8)]
    lanes[5][5] = marker_word(5)
    locks = [event for event in framer(lanes, period)["events"] if event[1] == "lock" and event[2] == 5]
    check("marker off position restarts the count", locks, [(3 * period, "lock", 5)])

    print(f"self-test: {checks} checks, {len(failures)} failed")
    return not failures


# COMMAND LINE

def main():
    parser = argparse.ArgumentParser(description="Functional model of the ibar-ptf framer.")
    parser.add_argument("--self-test", action="store_true", help="check the model against hand-computed facts")
    parser.add_argument("--case", help="print the expanded words of a JSON case file")
    parser.add_argument("--line", action="store_true", help="with --case, print line words instead")
    args = parser.parse_args()

    if args.self_test:
        return 0 if self_test() else 1

    if args.case:
        case = load_case(args.case)
        if not args.line:
            print("\n".join(case_lines(case)))
            return 0
        words = [subcarrier_words(config, s, case["frames"]) for s, config in enumerate(case["subcarriers"])]
        for index, line in enumerate(line_words(words)):
            frame_index, r = divmod(index, WORDS_PER_FRAME)
            print(f"LINE {frame_index} {r} {line:0256x}")
        return 0

    parser.print_usage()
    return 2


if __name__ == "__main__":
    sys.exit(main())
