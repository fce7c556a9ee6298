#!/usr/bin/env python3
# PPHT reference model
import argparse
import collections
import dataclasses
import math
import os
import sys

WIDTH = 512
HEIGHT = 384
BEATS_PER_ROW = 8
PIXELS_PER_BEAT = 64
FRAME_BEATS = HEIGHT * BEATS_PER_ROW
POOL_SIZE = 8192
ANGLES = 256
BINS = 512
COUNT_MAX = 255

EMPTY = 0
PENDING = 1
VOTED = 2

VOTE = "vote"
UNVOTE = "unvote"
CLEAR = "clear"

LFSR_TAPS = 0x80200003
LFSR_MASK = 0xFFFFFFFF


@dataclasses.dataclass
class Timing:
    # cycle rules of the vote phase at LANES = 16
    t_pop: int = 12
    pop_interval: int = 4
    spacing: int = 8
    dec: int = 21
    max_outstanding: int = 2
    # The walk and the return step are not cycle exact. These figures only
    # size the vote-phase cycle count and never change a broadcast or a result.
    walk_start_cycles: int = 4
    walk_step_cycles: int = 4
    restore_cycles: int = 4

    def validate(self):
        # Pops and launches are only evaluated on even edges.
        for name in ("t_pop", "pop_interval", "spacing"):
            value = getattr(self, name)
            if value <= 0 or value % 2:
                raise ValueError(f"{name} must be even and positive, not {value}")
        if self.dec <= 0 or self.max_outstanding <= 0:
            raise ValueError("dec and max_outstanding must be positive")


def timing_for_lanes(lanes):
    if lanes == 16:
        return Timing()
    if lanes == 8:
        return Timing(spacing=16, dec=29)
    raise ValueError(f"LANES must be 8 or 16, not {lanes}")


@dataclasses.dataclass
class Mutation:
    # Faults injected on purpose, so that the case generator can prove that a
    # case notices them. The defaults are the specified behaviour.
    wrong_bins: tuple = ()
    saturate_high: bool = True
    saturate_low: bool = True
    return_step: bool = True
    # Round a tie toward the start on the plus side of the clear pass as well,
    # as a walker does whose step count stays negative after the minus end.
    inward_ties: bool = False


NO_MUTATION = Mutation()


@dataclasses.dataclass
class Config:
    threshold: int = 20
    min_length: int = 16
    max_gap: int = 3
    seed: int = 1


# angle constants

def angle_constants():
    scale = 0.8 * 4096
    table = []
    for angle in range(ANGLES):
        theta = angle * math.pi / ANGLES
        table.append((round(scale * math.cos(theta)), round(scale * math.sin(theta))))
    return table


ANGLE_TABLE = angle_constants()


def rho_bin(x, y, angle):
    cos_term, sin_term = ANGLE_TABLE[angle]
    return 256 + ((cos_term * (x - 256) + sin_term * (y - 192)) >> 12)


# accumulator

class Accumulator:

    def __init__(self, mutation=NO_MUTATION):
        self.mutation = mutation
        self.wrong_bins = {}
        for x, y, angle, bin_index in mutation.wrong_bins:
            self.wrong_bins[(x, y, angle)] = bin_index
        self.counts = [bytearray(BINS) for _ in range(ANGLES)]

    def bins(self, x, y):
        dx = x - 256
        dy = y - 192
        result = [256 + ((c * dx + s * dy) >> 12) for c, s in ANGLE_TABLE]
        if self.wrong_bins:
            for angle in range(ANGLES):
                if (x, y, angle) in self.wrong_bins:
                    result[angle] = self.wrong_bins[(x, y, angle)]
        return result

    def vote(self, x, y):
        # Return the largest new count and its angle, lowest angle on a tie.
        peak_count = -1
        peak_angle = 0
        saturate = self.mutation.saturate_high
        for angle, bin_index in enumerate(self.bins(x, y)):
            row = self.counts[angle]
            count = row[bin_index] + 1
            if count > COUNT_MAX:
                count = COUNT_MAX if saturate else 0
            row[bin_index] = count
            if count > peak_count:
                peak_count = count
                peak_angle = angle
        return peak_count, peak_angle

    def unvote(self, x, y):
        saturate = self.mutation.saturate_low
        for angle, bin_index in enumerate(self.bins(x, y)):
            row = self.counts[angle]
            count = row[bin_index] - 1
            if count < 0:
                count = 0 if saturate else COUNT_MAX
            row[bin_index] = count


# random source

class Lfsr:

    def __init__(self, seed):
        seed &= LFSR_MASK
        self.state = seed if seed else 1

    def step(self):
        # shift right and apply the taps
        low_bit = self.state & 1
        self.state >>= 1
        if low_bit:
            self.state ^= LFSR_TAPS
        return self.state >> 16


def pool_index(r, count):
    return (r * count) >> 16


# pixel map

class PixelMap:

    def __init__(self):
        self.state = bytearray(WIDTH * HEIGHT)

    def get(self, x, y):
        if 0 <= x < WIDTH and 0 <= y < HEIGHT:
            value = self.state[y * WIDTH + x]
            return value if value in (PENDING, VOTED) else EMPTY
        return EMPTY

    def set(self, x, y, value):
        self.state[y * WIDTH + x] = value

    def test_and_set(self, x, y):
        if self.get(x, y) == PENDING:
            self.set(x, y, VOTED)
            return True
        return False

    def test_and_restore(self, x, y):
        if self.get(x, y) == VOTED:
            self.set(x, y, PENDING)
            return True
        return False


def word_address(x, y):
    return y * BEATS_PER_ROW + (x >> 6)


# corridor walk

@dataclasses.dataclass
class Segment:
    x0: int
    y0: int
    x1: int
    y1: int
    angle: int
    length: int


@dataclasses.dataclass
class WalkResult:
    angle: int
    k_low: int
    k_high: int
    length: int
    segment: object
    cleared: list
    unvotes: list
    first_pass_steps: int


def sign(value):
    return (value > 0) - (value < 0)


def walk(pixel_map, x, y, angle, max_gap, min_length, mutation=NO_MUTATION):
    cos_term, sin_term = ANGLE_TABLE[angle]

    # choose major and minor axes of the direction (-S, C)
    if abs(sin_term) >= abs(cos_term):
        major_is_x = True
        major_span = abs(sin_term)
        minor_span = abs(cos_term)
        major0, minor0 = x, y
        major_limit, minor_limit = WIDTH, HEIGHT
    else:
        major_is_x = False
        major_span = abs(cos_term)
        minor_span = abs(sin_term)
        major0, minor0 = y, x
        major_limit, minor_limit = HEIGHT, WIDTH
    slope_sign = -sign(cos_term) * sign(sin_term)

    def minor_at(k, inward=False):
        offset = (2 * abs(k) * minor_span + major_span - int(inward)) // (2 * major_span)
        return minor0 + slope_sign * sign(k) * offset

    def to_xy(major, minor):
        return (major, minor) if major_is_x else (minor, major)

    def state_at(major, minor):
        if 0 <= major < major_limit and 0 <= minor < minor_limit:
            return pixel_map.get(*to_xy(major, minor))
        return EMPTY

    # find each end, +1 then -1
    ends = {}
    steps = 0
    for direction in (1, -1):
        k = direction
        gap = 0
        last_hit = 0
        while True:
            major = major0 + k
            minor = minor_at(k)
            if not (0 <= major < major_limit and 0 <= minor < minor_limit):
                break
            steps += 1
            if any(state_at(major, minor + d) != EMPTY for d in (-1, 0, 1)):
                last_hit = k
                gap = 0
            else:
                gap += 1
                if gap > max_gap:
                    break
            k += direction
        ends[direction] = last_hit
    k_low = ends[-1]
    k_high = ends[1]
    length = k_high - k_low + 1
    inward = mutation.inward_ties and k_low < 0

    segment = None
    if length >= min_length:
        x0, y0 = to_xy(major0 + k_low, minor_at(k_low))
        x1, y1 = to_xy(major0 + k_high, minor_at(k_high, inward and k_high > 0))
        segment = Segment(x0, y0, x1, y1, angle, length)

    # clear the corridor in a second pass
    cleared = []
    unvotes = []
    for k in range(k_low, k_high + 1):
        major = major0 + k
        minor = minor_at(k, inward and k > 0)
        for d in (-1, 0, 1):
            value = state_at(major, minor + d)
            if value == EMPTY:
                continue
            px, py = to_xy(major, minor + d)
            pixel_map.set(px, py, EMPTY)
            cleared.append((px, py))
            if segment is not None and value == VOTED:
                unvotes.append((px, py))
    return WalkResult(angle, k_low, k_high, length, segment, cleared, unvotes, steps)


# edge map input

@dataclasses.dataclass
class FrameInput:
    words: list
    short_frame: bool = False
    long_frame: bool = False


def parse_stream(beats):
    # split beats into frames and count the dropped ones
    frames = []
    dropped = 0
    state = "idle"
    words = []
    for tuser, tlast, data in beats:
        if state == "idle":
            if not tuser:
                dropped += 1
                continue
            state = "frame"
            words = []
        elif state == "drain":
            dropped += 1
            if tlast:
                state = "idle"
            continue

        words.append(data)
        if len(words) == FRAME_BEATS:
            frame = FrameInput(words, long_frame=not tlast)
            frames.append(frame)
            state = "drain" if frame.long_frame else "idle"
        elif tlast:
            padded = words + [0] * (FRAME_BEATS - len(words))
            frames.append(FrameInput(padded, short_frame=True))
            state = "idle"
    if state == "frame":
        raise ValueError(f"stream ends inside a frame after {len(words)} beats")
    return frames, dropped


@dataclasses.dataclass
class LoadResult:
    pixel_map: PixelMap
    pool: list
    edgels: int
    overflow: int


def load_frame(words):
    pixel_map = PixelMap()
    pool = []
    edgels = 0
    overflow = 0
    for beat, data in enumerate(words):
        y = beat // BEATS_PER_ROW
        x_base = (beat % BEATS_PER_ROW) * PIXELS_PER_BEAT
        while data:
            low = data & -data
            x = x_base + low.bit_length() - 1
            data ^= low
            pixel_map.set(x, y, PENDING)
            edgels += 1
            if len(pool) < POOL_SIZE:
                pool.append((x, y))
            else:
                overflow += 1
    return LoadResult(pixel_map, pool, edgels, overflow)


# vote phase

@dataclasses.dataclass
class Pop:
    start: int
    index: int
    edgel: tuple
    marked: bool


@dataclasses.dataclass
class Launch:
    edge: int
    op: str
    x: int
    y: int
    peak_count: int = 0
    peak_angle: int = 0
    discarded: bool = False


@dataclasses.dataclass
class Hit:
    launch: Launch
    decision_edge: int
    discards: list
    walk_edge: int = -1
    walk_end: int = -1
    return_end: int = -1
    resume_edge: int = -1
    walk_result: object = None
    restored: list = dataclasses.field(default_factory=list)


@dataclasses.dataclass
class FrameResult:
    launches: list
    pops: list
    hits: list
    segments: list
    edgels: int
    overflow: int
    votes: int
    unvotes: int
    vote_cycles: int
    short_frame: bool
    long_frame: bool
    pixel_map: object = None

    @property
    def counters(self):
        return [self.edgels, self.overflow, self.votes, self.unvotes,
                len(self.hits), len(self.segments)]


def run_vote_phase(load, config, timing=None, mutation=NO_MUTATION):
    # Edges count from V, the first edge of the vote phase (even by definition).
    # Pops, launches, the walk start and the resume R fall on even edges, and
    # decisions on odd ones (launch + DEC). Each edge is evaluated in the order
    # of the numbered steps below.
    timing = timing or Timing()
    timing.validate()
    pixel_map = load.pixel_map
    pool = list(load.pool)
    lfsr = Lfsr(config.seed)
    accumulator = Accumulator(mutation)

    launches = []
    pop_log = []
    hits = []
    segments = []
    pops_in_progress = collections.deque()
    ready_votes = collections.deque()
    unvote_queue = collections.deque()
    in_flight = collections.deque()
    hit = None
    hit_phase = None
    last_launch = None
    last_pop = None
    votes = 0
    unvotes = 0

    edge = 0
    while True:
        even = edge % 2 == 0

        # 1. retire the decision due at this edge
        if in_flight and in_flight[0].edge + timing.dec == edge:
            decided = in_flight.popleft()
            if (not decided.discarded and hit is None
                    and decided.peak_count >= config.threshold):
                for later in in_flight:
                    later.discarded = True
                hit = Hit(decided, edge, list(in_flight))
                hit_phase = "drain"
                hits.append(hit)

        if even:
            # 2. complete pops started T_POP edges ago
            while pops_in_progress and pops_in_progress[0].start + timing.t_pop == edge:
                done = pops_in_progress.popleft()
                if done.marked:
                    ready_votes.append(done.edgel)

            # 3. launch one update, votes before un-votes
            if last_launch is None or edge >= last_launch + timing.spacing:
                if ready_votes:
                    x, y = ready_votes.popleft()
                    peak_count, peak_angle = accumulator.vote(x, y)
                    launch = Launch(edge, VOTE, x, y, peak_count, peak_angle)
                    if hit is not None:
                        launch.discarded = True
                        hit.discards.append(launch)
                    in_flight.append(launch)
                    launches.append(launch)
                    last_launch = edge
                    votes += 1
                elif unvote_queue and unvote_queue[0][0] <= edge:
                    _, x, y = unvote_queue.popleft()
                    accumulator.unvote(x, y)
                    launches.append(Launch(edge, UNVOTE, x, y))
                    last_launch = edge
                    unvotes += 1

            # 4. start the walk once the popped edgels have launched
            # The walk and the return step change the pixel map and the pool at
            # W here, since nothing else touches them before R. Their durations
            # are estimates and only move the un-vote edges, never their order.
            if (hit_phase == "drain" and edge > hit.decision_edge
                    and not pops_in_progress and not ready_votes):
                result = walk(pixel_map, hit.launch.x, hit.launch.y, hit.launch.peak_angle,
                              config.max_gap, config.min_length, mutation)
                hit.walk_result = result
                hit.walk_edge = edge
                passes = result.first_pass_steps + result.length
                hit.walk_end = edge + timing.walk_start_cycles + timing.walk_step_cycles * passes
                for x, y in result.unvotes:
                    unvote_queue.append((hit.walk_end, x, y))
                if result.segment is not None:
                    segments.append(result.segment)

                # 5. return step after the walker goes idle
                restore_time = hit.walk_end
                for discarded in hit.discards:
                    restore_time += timing.restore_cycles
                    if not mutation.return_step:
                        continue
                    if pixel_map.test_and_restore(discarded.x, discarded.y):
                        unvote_queue.append((restore_time, discarded.x, discarded.y))
                        pool.append((discarded.x, discarded.y))
                        hit.restored.append(discarded)
                hit.return_end = restore_time
                hit_phase = "return"

            # 6. resume pops at R once every un-vote has launched
            if (hit_phase == "return" and edge >= hit.return_end and not unvote_queue
                    and (last_launch is None or edge >= last_launch + timing.spacing)):
                hit.resume_edge = edge
                hit = None
                hit_phase = None

            # 7. start a pop
            outstanding = len(pops_in_progress) + len(ready_votes)
            if (hit is None and pool
                    and (last_pop is None or edge >= last_pop + timing.pop_interval)
                    and outstanding < timing.max_outstanding):
                r = lfsr.step()
                index = pool_index(r, len(pool))
                edgel = pool[index]
                pool[index] = pool[-1]
                pool.pop()
                marked = pixel_map.test_and_set(*edgel)
                pop = Pop(edge, index, edgel, marked)
                pops_in_progress.append(pop)
                pop_log.append(pop)
                last_pop = edge

        # 8. end the frame when nothing is left
        if (not pool and not pops_in_progress and not ready_votes and not in_flight
                and hit is None and not unvote_queue):
            break
        edge += 1

    return FrameResult(launches, pop_log, hits, segments, load.edgels, load.overflow,
                       votes, unvotes, edge, False, False, pixel_map)


# output beats

def segment_beat(segment):
    data = (segment.x0 | segment.y0 << 9 | segment.x1 << 18 | segment.y1 << 27
            | segment.angle << 36 | segment.length << 44)
    return 0, data


def end_of_frame_beat(segment_count, frames, overflow, short_frame, long_frame):
    data = ((segment_count & 0xFFFF) | (frames & 0xFFFF) << 16 | int(overflow) << 32
            | int(short_frame) << 33 | int(long_frame) << 34 | 1 << 63)
    return 1, data


@dataclasses.dataclass
class StreamResult:
    frames: list
    beats: list
    dropped: int


def run_stream(beats, configs, timing=None, mutation=NO_MUTATION):
    frame_inputs, dropped = parse_stream(beats)
    if len(frame_inputs) != len(configs):
        raise ValueError(f"{len(frame_inputs)} frames in the stream, {len(configs)} configurations")
    results = []
    out_beats = []
    for number, (frame, config) in enumerate(zip(frame_inputs, configs), start=1):
        load = load_frame(frame.words)
        result = run_vote_phase(load, config, timing, mutation)
        result.short_frame = frame.short_frame
        result.long_frame = frame.long_frame
        results.append(result)
        out_beats.extend(segment_beat(segment) for segment in result.segments)
        out_beats.append(end_of_frame_beat(len(result.segments), number, result.overflow > 0,
                                           frame.short_frame, frame.long_frame))
    return StreamResult(results, out_beats, dropped)


# case files

def parse_hex_lines(lines):
    words = []
    for line in lines:
        text = line.split("//", 1)[0].strip()
        if text:
            words.extend(int(token, 16) for token in text.split())
    return words


def read_hex_words(path):
    with open(path) as handle:
        return parse_hex_lines(handle)


def read_input(path):
    words = read_hex_words(path)
    count = words[0]
    if len(words) != count + 1:
        raise ValueError(f"{path}: header says {count} beats, file has {len(words) - 1}")
    return [((w >> 65) & 1, (w >> 64) & 1, w & ((1 << 64) - 1)) for w in words[1:]]


def read_configs(path):
    words = read_hex_words(path)
    count = words[0]
    if len(words) != 4 * count + 1:
        raise ValueError(f"{path}: header says {count} frames, file has {len(words) - 1} words")
    return [Config(*words[1 + 4 * i:5 + 4 * i]) for i in range(count)]


def input_lines(beats):
    lines = [f"{len(beats):017x}"]
    lines += [f"{(tuser << 65) | (tlast << 64) | data:017x}" for tuser, tlast, data in beats]
    return lines


def config_lines(configs):
    lines = [f"{len(configs):08x}"]
    for config in configs:
        lines += [f"{config.threshold:08x}", f"{config.min_length:08x}",
                  f"{config.max_gap:08x}", f"{config.seed & LFSR_MASK:08x}"]
    return lines


def output_lines(stream_result):
    lines = [f"{len(stream_result.beats):017x}"]
    lines += [f"{(tlast << 64) | data:017x}" for tlast, data in stream_result.beats]
    for number, frame in enumerate(stream_result.frames, start=1):
        lines.append(f"// frame {number}: EDGELS OVERFLOW VOTES UNVOTES HITS SEGMENTS")
        lines += [f"{value:017x}" for value in frame.counters]
    return lines


def trace_lines(stream_result, timing=None):
    # Sort events by edge, then by the step that handles them.
    timing = timing or Timing()
    lines = ["# frame edge event x y details"]
    for number, frame in enumerate(stream_result.frames, start=1):
        events = []
        for launch in frame.launches:
            if launch.op == VOTE:
                events.append((launch.edge, 3, f"vote {launch.x} {launch.y} "
                               f"count {launch.peak_count} angle {launch.peak_angle}"))
                hit = next((h for h in frame.hits if h.launch is launch), None)
                outcome = "hit" if hit else "discarded" if launch.discarded else "miss"
                events.append((launch.edge + timing.dec, 1,
                               f"decide {launch.x} {launch.y} {outcome}"))
            else:
                events.append((launch.edge, 3, f"unvote {launch.x} {launch.y}"))
        for pop in frame.pops:
            events.append((pop.start, 7, f"pop {pop.edgel[0]} {pop.edgel[1]} "
                           f"index {pop.index} {'marked' if pop.marked else 'skipped'}"))
        for hit in frame.hits:
            result = hit.walk_result
            text = f"walk {hit.launch.x} {hit.launch.y} angle {result.angle} length {result.length}"
            if result.segment is not None:
                segment = result.segment
                text += f" segment {segment.x0} {segment.y0} {segment.x1} {segment.y1}"
            events.append((hit.walk_edge, 4, text))
            events.append((hit.resume_edge, 6, "resume"))
        lines.append(f"{number} - clear 0 0")
        events.sort(key=lambda event: event[:2])
        lines += [f"{number} {edge} {text}" for edge, _, text in events]
        lines.append(f"{number} {frame.vote_cycles} end")
    return lines


# histogram and pixel-map history for the testbench's scoreboard

HISTORY_HASH_START = 0xCBF29CE484222325
HISTORY_HASH_FACTOR = 0x100000001B3
HISTORY_MASK = (1 << 64) - 1
HISTORY_FRAME = 0xF
HISTORY_OPS = {VOTE: 1, UNVOTE: 2}


def memory_words(accumulator):
    # The 64 lane SRAM words of the specification's memory layout, in the order partition,
    # SRAM within the partition, word address. Angle a is in partition a[7:6], SRAM a[5:2];
    # bins 2w and 2w + 1 are in word w, at byte {bin[0], a[1:0]}.
    words = [0] * (ANGLES // 4 * 256)
    for angle in range(ANGLES):
        row = accumulator.counts[angle]
        base = (angle >> 2) * 256
        shift = 8 * (angle & 3)
        for bin_index in range(0, BINS, 2):
            low = row[bin_index]
            high = row[bin_index + 1]
            if low or high:
                words[base + (bin_index >> 1)] |= (low << shift) | (high << (shift + 32))
    return words


def histogram_hash(words):
    value = HISTORY_HASH_START
    for word in words:
        value = (value * HISTORY_HASH_FACTOR + word) & HISTORY_MASK
    return value


def checkpoints(frame):
    # After the clear, after the last broadcast before each hit's resume edge R, and after
    # the frame's last broadcast
    points = {0, len(frame.launches)}
    for hit in frame.hits:
        points.add(sum(1 for launch in frame.launches if launch.edge < hit.resume_edge))
    return sorted(points)


def pixel_map_words(pixel_map):
    # Nonzero 128-bit words of the map: word 8y + x[8:6], pixel x[5:0] at bits [2i+1:2i]
    words = {}
    for index, value in enumerate(pixel_map.state):
        if value:
            y, x = divmod(index, WIDTH)
            address = word_address(x, y)
            words[address] = words.get(address, 0) | (value << (2 * (x & 63)))
    return sorted(words.items())


def history_lines(stream_result):
    # One 144-bit word per line: the frame count, then for each frame a header
    # {4'hF, 20'b0, broadcasts 24, checkpoints 24, pixel-map words 24, 48'b0}, its broadcasts
    # {op 2, y 9, x 9} in launch order after the clear, its checkpoints {broadcasts done 16,
    # histogram hash 64} and its nonzero pixel-map words at the frame's end {address 12, word 128}.
    lines = [f"{len(stream_result.frames):036x}"]
    for number, frame in enumerate(stream_result.frames, start=1):
        points = checkpoints(frame)
        map_words = pixel_map_words(frame.pixel_map)
        header = (HISTORY_FRAME << 140 | len(frame.launches) << 96 | len(points) << 72
                  | len(map_words) << 48)
        lines.append(f"// frame {number}: broadcasts, checkpoints, pixel-map words")
        lines.append(f"{header:036x}")
        accumulator = Accumulator()
        hashes = {0: histogram_hash(memory_words(accumulator))}
        for done, launch in enumerate(frame.launches, start=1):
            lines.append(f"{HISTORY_OPS[launch.op] << 18 | launch.y << 9 | launch.x:036x}")
            if launch.op == VOTE:
                accumulator.vote(launch.x, launch.y)
            else:
                accumulator.unvote(launch.x, launch.y)
            if done in points:
                hashes[done] = histogram_hash(memory_words(accumulator))
        lines += [f"{done << 64 | hashes[done]:036x}" for done in points]
        lines += [f"{address << 128 | word:036x}" for address, word in map_words]
    return lines


def angle_table_lines():
    # {C, S} of each angle as 16-bit two's complement
    return [f"{(c & 0xFFFF) << 16 | (s & 0xFFFF):08x}" for c, s in ANGLE_TABLE]


def summary(name, stream_result):
    lines = []
    for number, frame in enumerate(stream_result.frames, start=1):
        lines.append(f"{name} frame {number}: edgels {frame.edgels} overflow {frame.overflow} "
                     f"votes {frame.votes} unvotes {frame.unvotes} hits {len(frame.hits)} "
                     f"segments {len(frame.segments)} vote cycles {frame.vote_cycles}")
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the PPHT reference model on a case.")
    parser.add_argument("case", help="case path without suffix, for example tests/cases/small")
    parser.add_argument("--lanes", type=int, default=16)
    parser.add_argument("--check", action="store_true", help="compare with CASE.out.hex")
    parser.add_argument("--output", help="write the expected output beats and counters here")
    parser.add_argument("--trace", help="write the launched broadcasts here")
    parser.add_argument("--history", help="write the broadcasts, histogram checkpoints and final pixel maps here")
    args = parser.parse_args(argv)

    beats = read_input(args.case + ".in.hex")
    configs = read_configs(args.case + ".cfg.hex")
    timing = timing_for_lanes(args.lanes)
    result = run_stream(beats, configs, timing)
    for line in summary(os.path.basename(args.case), result):
        print(line)
    for frame in result.frames:
        for segment in frame.segments:
            print(f"  segment ({segment.x0},{segment.y0})-({segment.x1},{segment.y1}) "
                  f"angle {segment.angle} length {segment.length}")
    print(f"  dropped beats {result.dropped}")

    if args.output:
        with open(args.output, "w") as handle:
            handle.write("\n".join(output_lines(result)) + "\n")
    if args.history:
        with open(args.history, "w") as handle:
            handle.write("\n".join(history_lines(result)) + "\n")
    if args.trace:
        with open(args.trace, "w") as handle:
            handle.write("\n".join(trace_lines(result, timing)) + "\n")
    if args.check:
        expected = read_hex_words(args.case + ".out.hex")
        got = parse_hex_lines(output_lines(result))
        if expected != got:
            print(f"FAIL {args.case}.out.hex differs from the model")
            return 1
        print(f"PASS {args.case}.out.hex matches the model")
        if read_hex_words(args.case + ".hist.hex") != parse_hex_lines(history_lines(result)):
            print(f"FAIL {args.case}.hist.hex differs from the model")
            return 1
        print(f"PASS {args.case}.hist.hex matches the model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
