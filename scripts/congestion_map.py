#!/usr/bin/env python3
"""Congestion map and track use of a global route, from its guides."""
import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict


def tech_layers(lef):
    layers = {}
    name = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER" and re.fullmatch(r"M\d", words[1]):
                name = words[1]
                layers[name] = {}
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == name:
                name = None
            elif name and words[:1] == ["DIRECTION"]:
                layers[name]["direction"] = words[1]
            elif name and words[:1] == ["PITCH"] and "pitch" not in layers[name]:
                layers[name]["pitch"] = float(words[-2] if words[-1] == ";" else words[-1])
    return layers


def read_guides(path):
    guides = defaultdict(list)
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                net = words[0]
            elif len(words) == 5 and net:
                x0, y0, x1, y1 = (int(value) for value in words[:4])
                guides[words[4]].append((net, x0, y0, x1, y1))
    return guides


def write_png(path, rows):
    height = len(rows)
    width = len(rows[0]) // 3
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def colour(ratio):
    ratio = max(0.0, min(ratio, 1.2))
    if ratio < 0.5:
        return (int(255 * ratio * 2), int(255 * ratio * 2), 255)
    if ratio < 0.8:
        return (255, 255, int(255 * (0.8 - ratio) / 0.3))
    if ratio <= 1.0:
        return (255, int(255 * (1.0 - ratio) / 0.2), 0)
    return (160, 0, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guides")
    parser.add_argument("tech_lef")
    parser.add_argument("--layers", default="M2,M3,M4,M5,M6,M7")
    parser.add_argument("--image")
    parser.add_argument("--cut", action="append", default=[],
                        help="NAME:X:Y0:Y1 counts the nets that cross the vertical line X between Y0 and Y1 (um)")
    parser.add_argument("--band", help="file with the band's x0 y0 x1 y1 (um): cuts at its west end, middle and east end")
    parser.add_argument("--scale", type=int, default=4, help="pixels per gcell")
    args = parser.parse_args()

    layers = tech_layers(args.tech_lef)
    names = args.layers.split(",")
    guides = read_guides(args.guides)
    if not any(guides.get(name) for name in names):
        sys.exit(f"FAIL no guides on {args.layers} in {args.guides}")
    boxes = [box for name in names for box in guides.get(name, [])]
    gcell = min(min(x1 - x0, y1 - y0) for _, x0, y0, x1, y1 in boxes)
    x_max = max(box[3] for box in boxes)
    y_max = max(box[4] for box in boxes)
    columns = -(-x_max // gcell)
    rows = -(-y_max // gcell)

    demand = {name: defaultdict(set) for name in names}
    for name in names:
        for net, x0, y0, x1, y1 in guides.get(name, []):
            for column in range(x0 // gcell, -(-x1 // gcell)):
                for row in range(y0 // gcell, -(-y1 // gcell)):
                    demand[name][column, row].add(net)
    tracks = {name: gcell / 1000.0 / layers[name]["pitch"] for name in names}

    print(f"gcell {gcell / 1000.0:.3f} um, {columns} x {rows}")
    for name in names:
        counts = [len(nets) / tracks[name] for nets in demand[name].values()]
        full = sum(1 for ratio in counts if ratio > 1.0)
        high = sum(1 for ratio in counts if ratio > 0.9)
        peak = max(counts) if counts else 0.0
        print(f"layer {name} {layers[name]['direction'].lower():10s} {tracks[name]:5.1f} tracks a gcell, "
              f"peak {100 * peak:5.1f}%, {high} gcells over 90%, {full} over 100% (guides, not tracks used)")

    if args.band:
        with open(args.band) as handle:
            x0, y0, x1, y1 = (float(value) for value in handle.read().split())
        args.cut += [f"band_west:{x0 - 1}:{y0}:{y1}", f"band_middle:{(x0 + x1) / 2}:{y0}:{y1}",
                     f"band_east:{x1 - 10}:{y0}:{y1}"]
    for cut in args.cut:
        label, x, y0, y1 = cut.split(":")
        x, y0, y1 = (int(round(float(value) * 1000)) for value in (x, y0, y1))
        column = x // gcell
        print(f"cut {label}: x {x / 1000.0:.2f} um, y {y0 / 1000.0:.2f} to {y1 / 1000.0:.2f} um")
        for name in names:
            if layers[name]["direction"] != "HORIZONTAL":
                continue
            nets = set()
            for row in range(y0 // gcell, -(-y1 // gcell)):
                nets |= demand[name].get((column, row), set())
            capacity = (y1 - y0) / 1000.0 / layers[name]["pitch"]
            print(f"  {name}: {len(nets)} nets on {capacity:.0f} tracks ({100.0 * len(nets) / capacity:.0f}%)")

    if args.image:
        image = []
        for row in reversed(range(rows)):
            line = []
            for column in range(columns):
                ratio = max(len(demand[name].get((column, row), ())) / tracks[name] for name in names)
                line.extend(colour(ratio) * args.scale)
            image.extend([line] * args.scale)
        write_png(args.image, image)
        print(f"map {args.image}: the worst layer's guides over its tracks in each gcell, blue 0%, yellow 50 to 80%, red 100%")


if __name__ == "__main__":
    main()
