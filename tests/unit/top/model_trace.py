#!/usr/bin/env python3
# Broadcast list of the unit-test frames from the reference model
import argparse
import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
import ppht_model as model  # noqa: E402

OPS = {model.VOTE: 0, model.UNVOTE: 1, model.CLEAR: 2}


# the same frames as tb_top.v
def edge_pixel(kind, x, y):
    if kind == "line":
        return (y == 100 and 100 <= x <= 139) or (x, y) in ((10, 10), (500, 300))
    if kind == "dense":
        return y < 16 or (y == 16 and x < 8)
    if kind == "band":
        return y < 150
    return (x, y) in ((5, 0), (70, 1), (300, 7))


def frame_beats(kind, count, last, user):
    beats = []
    for beat in range(count):
        data = 0
        if beat < model.FRAME_BEATS:
            for bit in range(64):
                if edge_pixel(kind, (beat % 8) * 64 + bit, beat // 8):
                    data |= 1 << bit
        beats.append((int(beat in (0, user)), int(beat == last), data))
    return beats


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threshold", type=int, default=10)
    args = parser.parse_args()

    beats = frame_beats("line", 3072, 3071, -1)
    beats += frame_beats("dense", 3072, 3071, -1)
    beats.append((0, 0, 0xFFFF))
    beats += frame_beats("sparse", 100, 99, 5)
    beats += frame_beats("sparse", 3075, 3074, -1)
    beats += frame_beats("band", 3072, 3071, -1)
    configs = [model.Config(threshold=args.threshold)] * 5
    result = model.run_stream(beats, configs)

    # each frame opens with the clear, which the model does not list
    lines = []
    for number, frame in enumerate(result.frames, start=1):
        print(f"  model frame {number}: counters {frame.counters}")
        lines.append("2 0 0")
        lines.extend(f"{OPS[launch.op]} {launch.x} {launch.y}" for launch in frame.launches)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"  {len(lines)} broadcasts from the model")


if __name__ == "__main__":
    main()
