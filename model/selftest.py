#!/usr/bin/env python3
# Reference model self-test
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ppht_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ANGLE_TABLE_RTL = os.path.join(REPOSITORY, "rtl", "common", "ppht_angle_table.v")


def frame_words(pixels):
    words = [0] * model.FRAME_BEATS
    for x, y in pixels:
        words[model.word_address(x, y)] |= 1 << (x & 63)
    return words


def vote_phase(pixels, config, timing=None, mutation=model.NO_MUTATION):
    load = model.load_frame(frame_words(pixels))
    return model.run_vote_phase(load, config, timing, mutation)


def broadcasts(frame):
    return [(launch.op, launch.x, launch.y) for launch in frame.launches]


def check(condition, message):
    if not condition:
        raise AssertionError(message)


def equal(got, expected, what):
    if got != expected:
        raise AssertionError(f"{what}: got {got}, expected {expected}")


# angle constants and bins

def test_angle_constants():
    equal(model.ANGLE_TABLE[0], (3277, 0), "angle 0")
    equal(model.ANGLE_TABLE[52], (2632, 1952), "angle 52")
    equal(model.ANGLE_TABLE[64], (2317, 2317), "angle 64")
    equal(model.ANGLE_TABLE[128], (0, 3277), "angle 128")
    equal(model.ANGLE_TABLE[192], (-2317, 2317), "angle 192")
    equal(model.ANGLE_TABLE[204], (-2632, 1952), "angle 204")


def test_angle_table_matches_rtl():
    # compare with the generated Verilog table, entry by entry
    check(os.path.exists(ANGLE_TABLE_RTL), f"{ANGLE_TABLE_RTL} is missing")
    pattern = re.compile(r"8'd(\d+): \{cos_term, sin_term\} = \{(-?)13'sd(\d+), (-?)13'sd(\d+)\}")
    table = {}
    with open(ANGLE_TABLE_RTL) as handle:
        for match in pattern.finditer(handle.read()):
            cos_term = int(match.group(3)) * (-1 if match.group(2) else 1)
            sin_term = int(match.group(5)) * (-1 if match.group(4) else 1)
            table[int(match.group(1))] = (cos_term, sin_term)
    equal(len(table), model.ANGLES, "entries in the Verilog table")
    for angle in range(model.ANGLES):
        equal(table[angle], model.ANGLE_TABLE[angle], f"Verilog table at angle {angle}")


def test_corner_bins():
    # -256 C - 192 S at (0,0) is exactly -1048576, the lower edge of bin 0
    for angle, cos_term, sin_term in ((51, 2656, 1920), (52, 2632, 1952), (53, 2608, 1984)):
        equal(-256 * cos_term - 192 * sin_term, -1048576, f"(0,0) sum at angle {angle}")
        equal(model.rho_bin(0, 0, angle), 0, f"(0,0) bin at angle {angle}")
    # (0,383) lies 255.52 bins above the centre, which floors to 511 and rounds to 512
    for angle, total in ((203, 1046592), (204, 1046624), (205, 1046656)):
        cos_term, sin_term = model.ANGLE_TABLE[angle]
        equal(-256 * cos_term + 191 * sin_term, total, f"(0,383) sum at angle {angle}")
        equal(model.rho_bin(0, 383, angle), 511, f"(0,383) bin at angle {angle}")
        equal(256 + round(total / 4096), 512, f"(0,383) rounded bin at angle {angle}")
    for angle in range(model.ANGLES):
        equal(model.rho_bin(256, 192, angle), 256, f"centre bin at angle {angle}")


# LFSR and pool index

def test_lfsr_sequence():
    lfsr = model.Lfsr(1)
    states = []
    for _ in range(6):
        lfsr.step()
        states.append(lfsr.state)
    equal(states, [0x80200003, 0xC0300002, 0x60180001, 0xB02C0003, 0xD8360002, 0x6C1B0001],
          "LFSR states from seed 1")
    lfsr = model.Lfsr(0)
    equal(lfsr.step(), 0x8020, "first r from seed 0")
    equal(model.pool_index(0x8020, 10), 5, "index for r = 0x8020, N = 10")
    equal(model.pool_index(0xC030, 9), 6, "index for r = 0xC030, N = 9")
    equal(model.pool_index(0xFFFF, 8192), 8191, "largest index")
    equal(model.pool_index(0x0000, 8192), 0, "smallest index")


# pop and launch timing

SPREAD_PIXELS = [(20 * i + 5, 17 * i + 3) for i in range(20)]


def test_pop_timeline():
    frame = vote_phase(SPREAD_PIXELS, model.Config(255, 16, 3, 1))
    equal([pop.start for pop in frame.pops[:6]], [0, 4, 12, 20, 28, 36], "first pop starts")
    equal([launch.edge for launch in frame.launches[:5]], [12, 20, 28, 36, 44], "first launches")
    equal(frame.launches[-1].edge, 12 + 8 * 19, "last launch")
    equal(frame.vote_cycles, 12 + 8 * 19 + 21, "vote phase ends at the last decision")
    equal(len(frame.hits), 0, "hits")


def test_pop_timeline_eight_lanes():
    timing = model.timing_for_lanes(8)
    equal((timing.spacing, timing.dec), (16, 29), "spacing and decision at 8 lanes")
    frame = vote_phase(SPREAD_PIXELS, model.Config(255, 16, 3, 1), timing)
    equal([pop.start for pop in frame.pops[:4]], [0, 4, 12, 28], "first pop starts at 8 lanes")
    equal([launch.edge for launch in frame.launches[:4]], [12, 28, 44, 60], "launches at 8 lanes")
    equal(frame.vote_cycles, 12 + 16 * 19 + 29, "vote phase at 8 lanes")


def test_launch_spacing():
    # every broadcast is on an even edge and SPACING after the previous one
    frames = [vote_phase(SPREAD_PIXELS, model.Config(255, 16, 3, 1)),
              vote_phase([(x, 100) for x in range(200, 210)], model.Config(10, 5, 3, 1)),
              vote_phase(THREE_PIXELS, model.Config(1, 1, 0, 1))]
    for frame in frames:
        edges = [launch.edge for launch in frame.launches]
        check(all(edge % 2 == 0 for edge in edges), "launch on an odd edge")
        check(all(b - a >= 8 for a, b in zip(edges, edges[1:])), "launches closer than 8")


# ten edgels, hit after the pool is empty

def lowest_shared_angle(pixels):
    # lowest angle at which every pixel falls in one bin, from its own arithmetic
    for angle in range(256):
        theta = angle * math.pi / 256
        cos_term = round(3276.8 * math.cos(theta))
        sin_term = round(3276.8 * math.sin(theta))
        bins = {(cos_term * (x - 256) + sin_term * (y - 192)) // 4096 for x, y in pixels}
        if len(bins) == 1:
            return angle
    return None


def test_ten_edgels():
    pixels = [(x, 100) for x in range(200, 210)]
    frame = vote_phase(pixels, model.Config(10, 5, 3, 1))
    equal([launch.edge for launch in frame.launches[:10]], list(range(12, 92, 8)), "vote launches")
    equal(frame.pops[-1].start, 68, "last pop")
    equal((frame.launches[0].x, frame.launches[1].x), (205, 206), "first two pops")
    equal(len(frame.hits), 1, "hits")
    hit = frame.hits[0]
    equal(hit.launch.x, 201, "hitting pixel")
    equal(hit.decision_edge, 84 + 21, "decision edge")
    equal(hit.walk_edge, 106, "walk start")
    equal(hit.launch.peak_count, 10, "peak count")
    equal(hit.launch.peak_angle, lowest_shared_angle(pixels), "peak angle")
    equal(hit.launch.peak_angle, 122, "peak angle")
    equal(frame.counters, [10, 0, 10, 10, 1, 1], "counters")
    segment = frame.segments[0]
    equal((segment.x0, segment.y0, segment.x1, segment.y1, segment.length),
          (200, 100, 209, 99, 10), "segment")
    equal([launch.x for launch in frame.launches[10:]], list(range(200, 210)), "un-vote order")
    check(frame.vote_cycles > hit.decision_edge, "frame ends before the hit")


# discarded decisions and the return step

THREE_PIXELS = [(100, 100), (300, 200), (50, 300)]


def test_discarded_votes_return():
    # Threshold 1, so every decision that is not discarded hits. Seed 1 pops
    # index 1, 1, 0 of the pool [p0, p1, p2], and after the first walk the
    # pool [p2, p0] gives index 1 and then 0.
    p0, p1, p2 = [(x, y) for x, y in THREE_PIXELS]
    frame = vote_phase(THREE_PIXELS, model.Config(1, 1, 0, 1))
    expected = [("vote",) + p1, ("vote",) + p2, ("vote",) + p0,
                ("unvote",) + p1, ("unvote",) + p2, ("unvote",) + p0,
                ("vote",) + p0, ("vote",) + p2, ("unvote",) + p0, ("unvote",) + p2,
                ("vote",) + p2, ("unvote",) + p2]
    equal(broadcasts(frame), expected, "broadcasts")
    equal([launch.edge for launch in frame.launches[:3]], [12, 20, 28], "first votes")
    equal(frame.hits[0].decision_edge, 33, "first decision")
    equal([launch.discarded for launch in frame.launches[:3]], [False, True, True], "discards")
    equal(frame.launches[6].edge, frame.launches[5].edge + 8 + 12, "first vote after R")
    equal(frame.counters, [3, 0, 6, 6, 3, 3], "counters")
    equal([(s.x0, s.y0, s.angle, s.length) for s in frame.segments],
          [p1 + (0, 1), p0 + (0, 1), p2 + (0, 1)], "segments")

    without = vote_phase(THREE_PIXELS, model.Config(1, 1, 0, 1),
                         mutation=model.Mutation(return_step=False))
    equal(without.counters, [3, 0, 3, 1, 1, 1], "counters without the return step")


# next popped edgel on the walked line

def test_next_edgel_on_line():
    p0, p1, p2 = (100, 100), (300, 200), (300, 201)
    frame = vote_phase([p0, p1, p2], model.Config(1, 1, 0, 1))
    expected = [("vote",) + p1, ("vote",) + p2, ("vote",) + p0,
                ("unvote",) + p1, ("unvote",) + p2, ("unvote",) + p0,
                ("vote",) + p0, ("unvote",) + p0]
    equal(broadcasts(frame), expected, "broadcasts")
    equal(frame.counters, [3, 0, 4, 4, 2, 2], "counters")
    segment = frame.segments[0]
    equal((segment.x0, segment.y0, segment.x1, segment.y1, segment.angle, segment.length),
          (300, 200, 300, 201, 0, 2), "first segment")
    equal([(d.x, d.y) for d in frame.hits[0].restored], [p0], "restored edgels")


# corridor walk

def stair_map():
    pixel_map = model.PixelMap()
    for x in range(10, 132):
        pixel_map.set(x, 100, model.PENDING)
    for x in range(132, 255):
        pixel_map.set(x, 101, model.PENDING)
    return pixel_map


def test_corridor_walk():
    pixel_map = stair_map()
    pixel_map.set(50, 100, model.VOTED)
    result = model.walk(pixel_map, 50, 100, 128, 4, 150)
    equal((result.k_low, result.k_high, result.length), (-40, 204, 245), "stair walk span")
    segment = result.segment
    equal((segment.x0, segment.y0, segment.x1, segment.y1), (10, 100, 254, 100), "stair segment")
    equal(len(result.cleared), 245, "cleared pixels")
    equal(result.unvotes, [(50, 100)], "un-votes")
    equal(sum(pixel_map.state), 0, "pixels left")

    # a walk that cannot reach MIN_LENGTH still clears its span
    pixel_map = stair_map()
    result = model.walk(pixel_map, 200, 101, 128, 4, 246)
    equal((result.segment, result.unvotes, len(result.cleared)), (None, [], 245), "short walk")


def test_walk_gap_and_slope():
    pixel_map = model.PixelMap()
    for x in list(range(100, 110)) + list(range(114, 120)) + list(range(125, 130)):
        pixel_map.set(x, 50, model.PENDING)
    result = model.walk(pixel_map, 100, 50, 128, 4, 1)
    equal((result.k_low, result.k_high), (0, 19), "gap of 4 bridged, gap of 5 not")

    # step one row per column at angle 192
    pixel_map = model.PixelMap()
    for k in range(-3, 4):
        pixel_map.set(200 + k, 200 + k, model.PENDING)
    result = model.walk(pixel_map, 200, 200, 192, 0, 1)
    segment = result.segment
    equal((segment.x0, segment.y0, segment.x1, segment.y1), (197, 197, 203, 203), "diagonal")

    # image edge ends a direction
    pixel_map = model.PixelMap()
    pixel_map.set(0, 0, model.VOTED)
    result = model.walk(pixel_map, 0, 0, 52, 3, 1)
    equal((result.k_low, result.k_high, result.first_pass_steps), (0, 0, 0), "corner walk")


def tie_band(first, last):
    # a band five pixels across along the walk's line at angle 25 from (300, 100)
    cos_term, sin_term = model.ANGLE_TABLE[25]
    pixel_map = model.PixelMap()
    for k in range(first, last + 1):
        x = 300 - model.sign(k) * ((2 * abs(k) * sin_term + cos_term) // (2 * cos_term))
        for offset in range(-2, 3):
            pixel_map.set(x + offset, 100 + k, model.PENDING)
    return pixel_map, 300 - (2 * 71 * sin_term + cos_term) // (2 * cos_term)


def test_inward_ties():
    # At angle 25 step 71 is a tie. Rounded toward the start, the clear pass
    # moves that step's corridor by one pixel, and only after a minus end.
    for first, moved in ((-20, True), (0, False)):
        cleared = []
        for mutation in (model.NO_MUTATION, model.Mutation(inward_ties=True)):
            pixel_map, tie_x = tie_band(first, 100)
            result = model.walk(pixel_map, 300, 100, 25, 0, 1, mutation)
            equal((result.k_low, result.k_high), (first, 100), "band walk span")
            cleared.append(set(result.cleared))
        expected = {(tie_x - 1, 171), (tie_x + 2, 171)} if moved else set()
        equal(cleared[0] ^ cleared[1], expected, f"corridor moved by the tie from k = {first}")


# loader and malformed frames

def beats_of(words, last=None, tlast=True):
    last = len(words) - 1 if last is None else last
    return [(int(i == 0), int(tlast and i == last), words[i]) for i in range(last + 1)]


def test_loader_frames():
    words = frame_words([(0, 0), (63, 0), (64, 0), (511, 383)])
    stream = [(0, 1, 0x5)]
    stream += beats_of(words, last=5)
    stream += beats_of(words, tlast=False) + [(1, 0, 0x1), (0, 1, 0x2)]
    stream += beats_of(words)
    frames, dropped = model.parse_stream(stream)
    equal(dropped, 3, "dropped beats")
    equal([(f.short_frame, f.long_frame) for f in frames],
          [(True, False), (False, True), (False, False)], "frame flags")
    equal(frames[0].words[:6], words[:6], "early frame data")
    equal(frames[0].words[6:], [0] * (model.FRAME_BEATS - 6), "early frame padding")

    load = model.load_frame(frames[0].words)
    equal(load.pool, [(0, 0), (63, 0), (64, 0)], "pool of the early frame")
    load = model.load_frame(frames[2].words)
    equal(load.pool, [(0, 0), (63, 0), (64, 0), (511, 383)], "pool in raster order")

    try:
        model.parse_stream(beats_of(words)[:100])
    except ValueError:
        pass
    else:
        raise AssertionError("a stream that stops inside a frame is accepted")


def test_pool_overflow():
    pixels = [(x, y) for y in range(17) for x in range(512)][:8200]
    load = model.load_frame(frame_words(pixels))
    equal((load.edgels, load.overflow, len(load.pool)), (8200, 8, 8192), "overflow counts")
    equal(load.pool[-1], (511, 15), "last pooled edgel")
    equal(load.pixel_map.get(7, 16), model.PENDING, "overflowed pixel still pending")


# accumulator saturation and output beats

def test_saturation():
    accumulator = model.Accumulator()
    for _ in range(300):
        peak = accumulator.vote(10, 10)
    equal(peak, (255, 0), "peak after 300 votes")
    for _ in range(300):
        accumulator.unvote(10, 10)
    equal(max(max(row) for row in accumulator.counts), 0, "counts after 300 un-votes")


def test_output_beats():
    equal(model.segment_beat(model.Segment(1, 2, 3, 4, 5, 6)), (0, 0x6050200C0401), "segment beat")
    equal(model.end_of_frame_beat(3, 2, True, False, True), (1, 0x8000000500020003),
          "end-of-frame beat")


def test_history_layout():
    # The image centre falls in bin 256 at every angle: word 128 of each lane SRAM, low bin, so
    # byte j of each word holds the count (specification, section Memory layout).
    accumulator = model.Accumulator()
    accumulator.vote(256, 192)
    accumulator.vote(256, 192)
    words = model.memory_words(accumulator)
    expected = [0] * len(words)
    for sram in range(64):
        expected[sram * 256 + 128] = 0x02020202
    equal(words, expected, "memory words after two votes at the centre")
    # bin 257 at angle 0 (x = 258): the high half of word 128 in SRAM 0
    accumulator = model.Accumulator()
    accumulator.vote(258, 192)
    equal(model.memory_words(accumulator)[128] & 0xFF000000FF, 1 << 32, "angle 0, bin 257")
    equal(model.histogram_hash([0, 0]), (model.HISTORY_HASH_START * model.HISTORY_HASH_FACTOR ** 2)
          & model.HISTORY_MASK, "hash of two empty words")
    frame = vote_phase([(100 + i, 100) for i in range(10)], model.Config(10, 5, 3, 1))
    points = model.checkpoints(frame)
    equal(points[0], 0, "first checkpoint")
    equal(points[-1], len(frame.launches), "last checkpoint")
    equal(len(points), 2 + len(frame.hits) - (1 if points[-1] in
          [sum(1 for la in frame.launches if la.edge < h.resume_edge) for h in frame.hits] else 0),
          "one checkpoint for each hit's resume edge")


TESTS = [
    test_angle_constants,
    test_angle_table_matches_rtl,
    test_corner_bins,
    test_lfsr_sequence,
    test_pop_timeline,
    test_pop_timeline_eight_lanes,
    test_launch_spacing,
    test_ten_edgels,
    test_discarded_votes_return,
    test_next_edgel_on_line,
    test_corridor_walk,
    test_walk_gap_and_slope,
    test_inward_ties,
    test_loader_frames,
    test_pool_overflow,
    test_saturation,
    test_output_beats,
    test_history_layout,
]


def main():
    failures = 0
    for test in TESTS:
        try:
            test()
        except AssertionError as error:
            failures += 1
            print(f"FAIL {test.__name__}: {error}")
        except Exception as error:
            failures += 1
            print(f"FAIL {test.__name__}: {type(error).__name__}: {error}")
        else:
            print(f"ok   {test.__name__}")
    print(f"{len(TESTS) - failures} of {len(TESTS)} model self-tests passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
