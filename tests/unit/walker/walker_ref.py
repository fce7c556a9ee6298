#!/usr/bin/env python3
"""Walker reference model and testbench commands"""

import argparse
import math
import os
import random

WIDTH = 512
HEIGHT = 384
WORDS = HEIGHT * 8

OP_LOAD = 0x01
OP_PS = 0x02
OP_WALK = 0x03
OP_SEGMENT = 0x04
OP_UNVOTE = 0x05
OP_END_WALK = 0x06
OP_PROBE = 0x07
OP_READY = 0x08
OP_INJECT = 0x09
OP_TARGET = 0x0A
OP_EXPECT_ADJACENT = 0x0B
OP_RESET = 0x0C
OP_EXPECT_HELD = 0x0D
OP_SECTION = 0x0E
OP_FINISH = 0xFF


def angle_constants(angle):
    c = round(0.8 * math.cos(angle * math.pi / 256) * 4096)
    s = round(0.8 * math.sin(angle * math.pi / 256) * 4096)
    return c, s


def sign(value):
    return (value > 0) - (value < 0)


class Line:
    """Nearest-pixel geometry of one walk, taken straight from the rule."""

    def __init__(self, x, y, angle):
        c, s = angle_constants(angle)
        self.major_x = abs(s) >= abs(c)
        if self.major_x:
            self.b, self.a = abs(s), abs(c)
            self.m0, self.n0 = x, y
        else:
            self.b, self.a = abs(c), abs(s)
            self.m0, self.n0 = y, x
        self.sgn = -sign(c) * sign(s)

    def minor(self, k):
        offset = (2 * abs(k) * self.a + self.b) // (2 * self.b)
        return self.n0 + self.sgn * sign(k) * offset

    def pixel(self, major, minor):
        return (major, minor) if self.major_x else (minor, major)

    def nearest(self, k):
        return self.pixel(self.m0 + k, self.minor(k))

    def corridor(self, k):
        major = self.m0 + k
        n = self.minor(k)
        return [self.pixel(major, n + d) for d in (-1, 0, 1)]


def inside(x, y):
    return 0 <= x < WIDTH and 0 <= y < HEIGHT


class PixelMap:
    def __init__(self):
        self.state = [[0] * WIDTH for _ in range(HEIGHT)]

    def copy(self):
        other = PixelMap()
        other.state = [row[:] for row in self.state]
        return other

    def get(self, x, y):
        return self.state[y][x] if inside(x, y) else 0

    def nonzero(self, x, y):
        return self.get(x, y) in (1, 2)

    def word(self, w):
        y, block = w // 8, w % 8
        value = 0
        for i in range(64):
            value |= self.state[y][block * 64 + i] << (2 * i)
        return value

    def set_and_test(self, x, y):
        if self.state[y][x] == 1:
            self.state[y][x] = 2
            return 1
        return 0

    def restore_and_test(self, x, y):
        if self.state[y][x] == 2:
            self.state[y][x] = 1
            return 1
        return 0


def walk(pixel_map, x, y, angle, max_gap, min_length):
    """Corridor walk. Returns (segment or None, un-votes, cleared pixels)."""
    line = Line(x, y, angle)

    def hit(k):
        return any(pixel_map.nonzero(px, py) for px, py in line.corridor(k))

    ends = {}
    for direction in (1, -1):
        last = 0
        gap = 0
        j = 1
        while True:
            k = direction * j
            if not inside(*line.nearest(k)):
                break
            if hit(k):
                last = j
                gap = 0
            else:
                gap += 1
                if gap > max_gap:
                    break
            j += 1
        ends[direction] = last

    k_high = ends[1]
    k_low = -ends[-1]
    length = k_high - k_low + 1
    emit = length >= min_length
    unvotes = []
    cleared = []
    for k in range(k_low, k_high + 1):
        for px, py in line.corridor(k):
            if not inside(px, py):
                continue
            value = pixel_map.state[py][px]
            if value in (1, 2):
                pixel_map.state[py][px] = 0
                cleared.append((px, py))
                if emit and value == 2:
                    unvotes.append((px, py))
    segment = None
    if emit:
        x0, y0 = line.nearest(k_low)
        x1, y1 = line.nearest(k_high)
        segment = (x0, y0, x1, y1, angle, length)
    return segment, unvotes, cleared


class Commands:
    def __init__(self):
        self.records = []
        self.loaded = False
        self.model = PixelMap()
        self.walks = 0
        self.ps_ops = 0
        self.probes = 0

    def emit(self, op, payload=0):
        assert payload < (1 << 152)
        self.records.append((op << 152) | payload)

    def section(self, name):
        text = name.encode("ascii")[:19]
        value = 0
        for ch in text:
            value = (value << 8) | ch
        self.emit(OP_SECTION, value)
        print(f"  section {name}")

    def load(self, new_map):
        """Write every word that differs from what the device holds."""
        for y in range(HEIGHT):
            if self.loaded and self.model.state[y] == new_map.state[y]:
                continue
            for w in range(y * 8, y * 8 + 8):
                word = new_map.word(w)
                if not self.loaded or self.model.word(w) != word:
                    self.emit(OP_LOAD, (w << 128) | word)
        self.loaded = True
        self.model = new_map.copy()

    def ps(self, op, x, y, chained=False):
        if op == 0:
            result = self.model.set_and_test(x, y)
        else:
            result = self.model.restore_and_test(x, y)
        payload = op | (x << 1) | (y << 10) | (result << 19) | (int(chained) << 20)
        self.emit(OP_PS, payload)
        self.ps_ops += 1
        return result

    def probe(self, x, y):
        value = self.model.get(x, y)
        expected = value if value in (1, 2) else 0
        self.emit(OP_PROBE, x | (y << 9) | (expected << 18))
        self.probes += 1

    def ready(self, uv_percent, sg_percent, stall=0):
        self.emit(OP_READY, uv_percent | (sg_percent << 7) | (stall << 14))

    def walk(self, x, y, angle, max_gap, min_length, probe=True):
        before = self.model.copy()
        segment, unvotes, cleared = walk(self.model, x, y, angle, max_gap, min_length)
        payload = (x | (y << 9) | (angle << 18) | (max_gap << 26) | (min_length << 34)
                   | (int(segment is not None) << 44) | (len(unvotes) << 45))
        self.emit(OP_WALK, payload)
        if segment is not None:
            x0, y0, x1, y1, a, length = segment
            self.emit(OP_SEGMENT, x0 | (y0 << 9) | (x1 << 18) | (y1 << 27) | (a << 36) | (length << 44))
        for ux, uy in unvotes:
            self.emit(OP_UNVOTE, ux | (uy << 9))
        self.emit(OP_END_WALK)
        self.walks += 1
        if probe:
            # every pixel the walk cleared, and nonzero pixels left around the line
            for px, py in cleared:
                self.probe(px, py)
            line = Line(x, y, angle)
            kept = set()
            for k in range(-520, 521):
                for d in (-2, 2):
                    major = line.m0 + k
                    px, py = line.pixel(major, line.minor(k) + d)
                    if inside(px, py) and before.nonzero(px, py):
                        kept.add((px, py))
            for px, py in sorted(kept)[:24]:
                self.probe(px, py)
        return segment, unvotes

    def write(self, path):
        self.emit(OP_FINISH)
        with open(path, "w") as handle:
            handle.write("// generated by walker_ref.py\n")
            for record in self.records:
                handle.write(f"{record:040x}\n")


def draw_line(pixel_map, x, y, angle, k_low, k_high, value=1, jitter=None, holes=()):
    """Put pixels on the nearest-pixel line of a walk from k_low to k_high."""
    line = Line(x, y, angle)
    drawn = []
    for k in range(k_low, k_high + 1):
        if k in holes:
            continue
        major = line.m0 + k
        offset = 0 if jitter is None else jitter.choice((-1, 0, 0, 0, 1))
        px, py = line.pixel(major, line.minor(k) + offset)
        if inside(px, py):
            pixel_map.state[py][px] = value
            drawn.append((px, py))
    return drawn


def directed(commands, rng):
    # load a frame and check pixel states
    commands.section("load frame")
    frame = PixelMap()
    for _ in range(3000):
        px, py = rng.randrange(WIDTH), rng.randrange(HEIGHT)
        frame.state[py][px] = rng.choice((1, 1, 1, 2, 3))
    for py in range(HEIGHT):
        frame.state[py][(py * 7) % WIDTH] = 1
    commands.load(frame)
    sample = [(rng.randrange(WIDTH), rng.randrange(HEIGHT)) for _ in range(60)]
    sample += [(0, 0), (511, 0), (0, 383), (511, 383), (63, 31), (64, 32), (447, 255), (448, 256)]
    for px, py in sample:
        commands.probe(px, py)

    commands.section("pixel state ops")
    cases = []
    for value in (0, 1, 2, 3):
        for _ in range(3):
            px, py = rng.randrange(WIDTH), rng.randrange(HEIGHT)
            cases.append((px, py, value))
    cleared = commands.model.copy()
    for px, py, value in cases:
        cleared.state[py][px] = value
    commands.load(cleared)
    for px, py, value in cases:
        commands.ps(0, px, py)
        commands.ps(0, px, py)
        commands.ps(1, px, py)
        commands.ps(1, px, py)
    # a loader write followed at once by an operation on the same word
    for px, py, value in cases:
        rewritten = commands.model.copy()
        neighbour = px ^ 1
        rewritten.state[py][neighbour] = 1 + (rewritten.state[py][neighbour] == 1)
        rewritten.state[py][px] = 1 + (value % 2)
        commands.load(rewritten)
        commands.ps(value % 2, px, py)
        commands.probe(neighbour, py)
    # requests two cycles apart keep the same latency
    for px, py, value in cases:
        commands.ps(0, px, py, chained=True)
    for px, py, value in cases:
        commands.ps(1, px, py, chained=True)

    empty = PixelMap()
    commands.load(empty)

    def fresh(lines, gap, min_length, start, angle, noise=0, voted=0.3, holes=()):
        pixel_map = PixelMap()
        for lx, ly, la, lo, hi in lines:
            for px, py in draw_line(pixel_map, lx, ly, la, lo, hi, holes=holes):
                if rng.random() < voted:
                    pixel_map.state[py][px] = 2
        for _ in range(noise):
            pixel_map.state[rng.randrange(HEIGHT)][rng.randrange(WIDTH)] = 1
        sx, sy = start
        pixel_map.state[sy][sx] = 2
        commands.load(pixel_map)
        commands.walk(sx, sy, angle, gap, min_length)

    commands.section("angles")
    for angle in (128, 0, 64, 192, 96, 160, 112, 144, 32, 224, 16, 240, 1, 127, 129, 255, 63, 65):
        x, y = 256, 190
        fresh([(x, y, angle, -120, 130)], 3, 10, (x, y), angle, noise=400)

    commands.section("gap rule")
    for gap in (0, 1, 3, 4, 7):
        for extra in (0, 1):
            holes = set(range(20, 20 + gap + extra)) | set(range(-30 - gap - extra + 1, -29))
            fresh([(200, 100, 128, -90, 90)], gap, 5, (200, 100), 128, holes=holes)
            fresh([(300, 200, 0, -90, 90)], gap, 5, (300, 200), 0, holes=holes)
            fresh([(250, 190, 64, -90, 90)], gap, 5, (250, 190), 64, holes=holes)

    commands.section("image edges")
    fresh([(256, 200, 128, -300, 300)], 2, 10, (256, 200), 128)
    fresh([(300, 192, 0, -300, 300)], 2, 10, (300, 192), 0)
    fresh([(256, 0, 128, -300, 300)], 2, 10, (256, 0), 128)
    fresh([(256, 383, 128, -300, 300)], 2, 10, (256, 383), 128)
    fresh([(0, 192, 0, -300, 300)], 2, 10, (0, 192), 0)
    fresh([(511, 192, 0, -300, 300)], 2, 10, (511, 192), 0)
    fresh([(0, 0, 128, 0, 600)], 2, 10, (0, 0), 128)
    fresh([(511, 383, 128, -600, 0)], 2, 10, (511, 383), 128)
    fresh([(0, 0, 0, 0, 400)], 2, 10, (0, 0), 0)
    fresh([(511, 383, 0, -400, 0)], 2, 10, (511, 383), 0)
    fresh([(100, 100, 64, -300, 300)], 2, 10, (100, 100), 64)
    fresh([(400, 300, 192, -300, 300)], 2, 10, (400, 300), 192)
    fresh([(256, 192, 40, -400, 400)], 2, 10, (256, 192), 40)
    fresh([(256, 192, 216, -400, 400)], 2, 10, (256, 192), 216)
    fresh([(256, 192, 100, -400, 400)], 2, 10, (256, 192), 100)
    fresh([(256, 192, 156, -400, 400)], 2, 10, (256, 192), 156)

    commands.section("min length")
    for min_length in (40, 41, 42):
        fresh([(200, 150, 128, -20, 20)], 2, min_length, (200, 150), 128)
        fresh([(200, 150, 80, -20, 20)], 2, min_length, (200, 150), 80)
    fresh([(200, 150, 128, 0, 0)], 0, 1, (200, 150), 128)
    fresh([(200, 150, 128, 0, 0)], 0, 2, (200, 150), 128)
    fresh([(10, 10, 30, -500, 500)], 2, 1023, (10, 10), 30)

    commands.section("unvote order")
    order = PixelMap()
    line = Line(200, 120, 128)
    for k in range(-12, 13):
        for d in (-1, 0, 1):
            px, py = line.pixel(line.m0 + k, line.minor(k) + d)
            order.state[py][px] = rng.choice((0, 1, 2, 2))
    order.state[120][200] = 2
    commands.load(order)
    commands.walk(200, 120, 128, 1, 3)
    order = PixelMap()
    line = Line(150, 200, 0)
    for k in range(-12, 13):
        for d in (-1, 0, 1):
            px, py = line.pixel(line.m0 + k, line.minor(k) + d)
            order.state[py][px] = rng.choice((0, 2, 2))
    commands.load(order)
    commands.walk(150, 200, 0, 1, 3)
    order = PixelMap()
    line = Line(170, 60, 192)
    for k in range(-40, 41):
        for d in (-1, 0, 1):
            px, py = line.pixel(line.m0 + k, line.minor(k) + d)
            if inside(px, py):
                order.state[py][px] = rng.choice((0, 1, 2))
    commands.load(order)
    commands.walk(170, 60, 192, 2, 3)

    commands.section("stair case")
    stair = PixelMap()
    for px in range(10, 132):
        stair.state[100][px] = 1
    for px in range(132, 255):
        stair.state[101][px] = 1
    stair.state[100][50] = 2
    commands.load(stair)
    segment, _ = commands.walk(50, 100, 128, 4, 150)
    assert segment is not None and segment[5] == 245, segment

    commands.section("back pressure")
    for uv_percent, sg_percent, stall in ((0, 0, 0), (10, 10, 0), (50, 5, 200), (3, 100, 400), (100, 2, 0)):
        if uv_percent == 0:
            continue
        commands.ready(uv_percent, sg_percent, stall)
        fresh([(256, 190, 128, -60, 60)], 2, 5, (256, 190), 128, voted=0.8)
        fresh([(256, 190, 0, -60, 60)], 2, 5, (256, 190), 0, voted=0.8)
        fresh([(256, 190, 70, -60, 60)], 2, 5, (256, 190), 70, voted=0.8)
    commands.ready(100, 100, 0)

    commands.section("reset in a walk")
    for delay in (40, 700):
        pixel_map = PixelMap()
        draw_line(pixel_map, 256, 192, 128, -250, 250, value=2)
        commands.load(pixel_map)
        commands.emit(OP_RESET, 256 | (192 << 9) | (128 << 18) | (delay << 34))
        commands.loaded = False
        commands.load(pixel_map)
        commands.walk(256, 192, 128, 3, 10)


def adjacent(commands, rng):
    commands.section("same word")
    for mode in (1, 2):
        pixel_map = PixelMap()
        targets = []
        for py in range(40, 340):
            pixel_map.state[py][20] = 2 if py % 3 else 1
            state = rng.choice((1, 2, 0))
            pixel_map.state[py][40] = state
            targets.append((40, py, 0 if state != 2 else 1))
        # walks at other angles also share words between ps ops and clears
        commands.load(pixel_map)
        commands.emit(OP_INJECT, mode)
        for px, py, op in targets:
            if op == 0:
                result = commands.model.set_and_test(px, py)
            else:
                result = commands.model.restore_and_test(px, py)
            commands.emit(OP_TARGET, px | (py << 9) | (op << 18) | (result << 19))
        commands.walk(20, 190, 0, 3, 10)
        commands.emit(OP_INJECT, 0)
        for px, py, op in targets:
            commands.probe(px, py)
        commands.emit(OP_EXPECT_ADJACENT, mode)

        # a horizontal line shares its end words with pixels beyond the gap
        pixel_map = PixelMap()
        for px in range(30, 480):
            pixel_map.state[200][px] = 2 if px % 4 == 0 else 1
        for px in (31, 33, 35, 474, 476, 478):
            pixel_map.state[199][px] = 2
            pixel_map.state[201][px + 1] = 1
        targets = [(5, 199, 0), (6, 200, 0), (7, 201, 0), (505, 199, 0), (506, 200, 0), (507, 201, 0)]
        for px, py, _ in targets:
            pixel_map.state[py][px] = 1
        commands.load(pixel_map)
        commands.emit(OP_INJECT, mode)
        for px, py, op in targets:
            result = commands.model.set_and_test(px, py)
            commands.emit(OP_TARGET, px | (py << 9) | (op << 18) | (result << 19))
        commands.walk(200, 200, 128, 3, 10)
        commands.emit(OP_INJECT, 0)
    commands.emit(OP_EXPECT_HELD, 1)


def random_walks(commands, rng, count):
    commands.section("random walks")
    pixel_map = None
    for index in range(count):
        if index % 12 == 0:
            pixel_map = PixelMap()
            for _ in range(rng.randrange(3, 8)):
                angle = rng.randrange(256)
                x, y = rng.randrange(WIDTH), rng.randrange(HEIGHT)
                lo, hi = -rng.randrange(5, 300), rng.randrange(5, 300)
                holes = set(rng.sample(range(lo, hi), min(hi - lo, rng.randrange(0, 12))))
                for px, py in draw_line(pixel_map, x, y, angle, lo, hi, jitter=rng, holes=holes):
                    pixel_map.state[py][px] = rng.choice((1, 1, 2))
            for _ in range(rng.randrange(0, 2000)):
                pixel_map.state[rng.randrange(HEIGHT)][rng.randrange(WIDTH)] = rng.choice((1, 1, 2, 3))
            commands.load(pixel_map)
            commands.ready(rng.choice((100, 60, 20, 5)), rng.choice((100, 50, 10)), rng.choice((0, 0, 30)))
        candidates = [(px, py) for py in range(HEIGHT) for px in range(WIDTH) if commands.model.get(px, py) in (1, 2)]
        if not candidates:
            continue
        for _ in range(rng.randrange(0, 4)):
            px, py = rng.choice(candidates)
            commands.ps(rng.randrange(2), px, py, chained=rng.random() < 0.5)
        sx, sy = rng.choice(candidates)
        angle = rng.randrange(256)
        commands.walk(sx, sy, angle, rng.randrange(0, 7), rng.randrange(1, 60))


def pairs(commands, rng):
    # Send two requests in consecutive cycles, the first in the cycle after a
    # walker operation issued, so that the second arrives as the first leaves
    # the hold register.
    commands.section("request pairs")
    pixel_map = PixelMap()
    targets = []
    for py in range(40, 340):
        pixel_map.state[py][20] = 2 if py % 3 else 1
        px = rng.randrange(24, 64)
        state = rng.choice((1, 2, 0))
        pixel_map.state[py][px] = state
        targets.append((px, py, 0 if state != 2 else 1))
    commands.load(pixel_map)
    commands.emit(OP_INJECT, 3)
    for px, py, op in targets:
        if op == 0:
            result = commands.model.set_and_test(px, py)
        else:
            result = commands.model.restore_and_test(px, py)
        commands.emit(OP_TARGET, px | (py << 9) | (op << 18) | (result << 19))
    commands.walk(20, 190, 0, 3, 10)
    commands.emit(OP_INJECT, 0)
    for px, py, _ in targets:
        commands.probe(px, py)
    commands.emit(OP_EXPECT_HELD, 3)


def tie_steps(angle, limit=520):
    """Steps k > 0 whose nearest minor pixel lies exactly half-way."""
    c, s = angle_constants(angle)
    a, b = min(abs(c), abs(s)), max(abs(c), abs(s))
    return [k for k in range(1, limit) if (2 * k * a + b) % (2 * b) == 0]


def rounding_ties(commands):
    # At a tie step the rule takes the pixel away from n0 on both sides of
    # the start. The clear pass comes back from the minus end and must change
    # to the forward rounding where it passes k = 0.
    commands.section("rounding ties")
    for angle, x, y in ((25, 300, 150), (103, 200, 190), (153, 320, 190), (231, 200, 150)):
        tie = tie_steps(angle)[0]
        assert tie == 71, (angle, tie)
        line = Line(x, y, angle)
        for k_low, k_high in ((-15, tie + 15), (-15, tie), (-tie - 15, 15)):
            pixel_map = PixelMap()
            draw_line(pixel_map, x, y, angle, k_low, k_high, value=2)
            # mark the corridor at each tie step and one pixel beyond each side
            for k in (tie, -tie):
                if k_low <= k <= k_high:
                    for d in (-2, -1, 1, 2):
                        px, py = line.pixel(line.m0 + k, line.minor(k) + d)
                        pixel_map.state[py][px] = 1
            commands.load(pixel_map)
            segment, _ = commands.walk(x, y, angle, 2, 10)
            assert segment is not None and segment[5] == k_high - k_low + 1, segment


def right_border(commands):
    # The third corridor pixel of a major y line at x = 511 lies outside the
    # image. Two pixels per step hold a clear back for a cycle, and the
    # pixels at x = 448 share the line's words and must stay.
    commands.section("right border")
    pixel_map = PixelMap()
    for py in range(100, 161):
        pixel_map.state[py][510] = 2 if py % 2 else 1
        pixel_map.state[py][511] = 2
        pixel_map.state[py][448] = 2 if py % 3 else 1
    commands.load(pixel_map)
    segment, _ = commands.walk(511, 130, 0, 3, 5)
    assert segment is not None and segment[5] == 61, segment
    for py in range(100, 161):
        commands.probe(448, py)


def loads_beside_requests(commands, rng):
    # Send each pixel-state request in the cycle in which a loader beat is
    # taken, so that the request and the beat meet at the port. The targets
    # lie in words that the load leaves alone, which keeps their answers
    # independent of the order.
    commands.section("load with requests")
    pixel_map = PixelMap()
    targets = []
    target_words = set()
    for _ in range(100):
        px, py = rng.randrange(WIDTH), rng.randrange(HEIGHT)
        if py * 8 + px // 64 in target_words:
            continue
        target_words.add(py * 8 + px // 64)
        pixel_map.state[py][px] = rng.choice((1, 2))
        targets.append((px, py, rng.randrange(2)))
    commands.load(pixel_map)
    commands.emit(OP_INJECT, 4)
    for px, py, op in targets:
        if op == 0:
            result = commands.model.set_and_test(px, py)
        else:
            result = commands.model.restore_and_test(px, py)
        commands.emit(OP_TARGET, px | (py << 9) | (op << 18) | (result << 19))
    rewritten = commands.model.copy()
    changed = []
    while len(changed) < 300:
        px, py = rng.randrange(WIDTH), rng.randrange(HEIGHT)
        word = py * 8 + px // 64
        if word in target_words or rewritten.state[py][px] != 0:
            continue
        rewritten.state[py][px] = rng.choice((1, 2))
        changed.append((px, py))
    commands.load(rewritten)
    commands.emit(OP_INJECT, 0)
    for px, py in changed:
        commands.probe(px, py)
    for px, py, _ in targets:
        commands.probe(px, py)
    commands.emit(OP_EXPECT_HELD, 4)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random-walks", type=int, default=48)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    commands = Commands()
    print(f"walker_ref: seed {args.seed}")
    directed(commands, rng)
    adjacent(commands, rng)
    random_walks(commands, rng, args.random_walks)
    pairs(commands, rng)
    rounding_ties(commands)
    right_border(commands)
    loads_beside_requests(commands, rng)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    commands.write(args.out)
    print(f"walker_ref: {len(commands.records)} records, {commands.walks} walks, "
          f"{commands.ps_ops} pixel-state ops, {commands.probes} probes")


if __name__ == "__main__":
    main()
