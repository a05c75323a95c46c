#!/usr/bin/env python3
"""Column beats, filter sets and expected output for the window's unit bench.

From a random picture filtered by the reference model, or from a case folder
(pix.hex, halo_w.hex, halo_e.hex, cfg.hex, luma.hex, chroma.hex).
"""
import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.alf import (CTB_SIZE, FLAG_NAMES, FilterSet, Picture, alf_picture,  # noqa: E402
                       has_virtual_boundary)

STRIPES = 6
SET_WORDS = 55
ABOVE_BASE = 64
MEMORY_WORDS = 128

# beat fields, most significant first
BEAT_FIELDS = (
    ("ctu_end", 1), ("s", 4), ("h", 13), ("pic", 3), ("slot", 1), ("vb_below", 1), ("deferred", 1),
    ("y", 13), ("ctu", 4), ("last", 1), ("first", 1), ("x", 9), ("chroma_valid", 1),
    ("chroma", 120), ("luma", 100),
)
BEAT_BITS = sum(bits for _, bits in BEAT_FIELDS)


def pack(values):
    word = 0
    for name, bits in BEAT_FIELDS:
        word = (word << bits) | (values[name] & ((1 << bits) - 1))
    return word


def write_hex(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()] if path.exists() else []


# geometry

def ctu_rows(height):
    return -(-height // CTB_SIZE)


def ctu_bands(height, row):
    # (top row, deferred, vb below) of the bands filtered with CTU (row, c)
    last = row == ctu_rows(height) - 1
    vb = has_virtual_boundary(height, row)
    bands = []
    if row > 0:
        bands.append((CTB_SIZE * row - 4, True, False))
    end = CTB_SIZE * row + (CTB_SIZE - 4 if vb else height - CTB_SIZE * row)
    for top in range(CTB_SIZE * row, end, 4):
        bands.append((top, False, vb and top == CTB_SIZE * row + CTB_SIZE - 8))
    if last and vb:
        bands.append((CTB_SIZE * row + CTB_SIZE - 4, True, False))
    return bands


def side_rows(height, y):
    # first and last row on the same side of every virtual boundary as row y
    top, bottom = 0, height - 1
    for row in range(ctu_rows(height)):
        if has_virtual_boundary(height, row):
            boundary = CTB_SIZE * row + CTB_SIZE - 4
            if boundary <= y:
                top = max(top, boundary)
            else:
                bottom = min(bottom, boundary - 1)
    return top, bottom


# a stripe's view of a picture: samples by position, None where unknown

class StripeView:
    def __init__(self, number, ctus, height, stripe):
        self.number = number
        self.ctus = ctus
        self.height = height
        self.stripe = stripe
        self.luma = {}
        self.chroma = ({}, {})
        self.sets = {}

    def luma_at(self, y, x):
        return self.luma[(y, x)]

    def chroma_at(self, component, y, x):
        return self.chroma[component][(y, x)]


def view_of_picture(picture, ctus, stripe):
    view = StripeView(picture.number, ctus, picture.height, stripe)
    x0 = stripe * ctus * CTB_SIZE
    width = ctus * CTB_SIZE * STRIPES
    for y in range(picture.height):
        for x in range(x0 - 3, x0 + ctus * CTB_SIZE + 3):
            if 0 <= x < width:
                view.luma[(y, x - x0)] = picture.luma[y][x]
    for y in range(picture.height // 2):
        for x in range(x0 // 2 - 2, (x0 + ctus * CTB_SIZE) // 2 + 2):
            if 0 <= x < width // 2:
                view.chroma[0][(y, x - x0 // 2)] = picture.cb[y][x]
                view.chroma[1][(y, x - x0 // 2)] = picture.cr[y][x]
    for row in range(ctu_rows(picture.height)):
        for c in range(ctus):
            own = picture.sets[row][stripe * ctus + c].words()
            above = picture.sets[row - 1][stripe * ctus + c].words() if row else [0] * SET_WORDS
            view.sets[(row, c)] = (own, above)
    return view


# column beats

def column_beats(view, slot):
    beats = []
    words = []
    last_x = view.ctus * CTB_SIZE - 1 + (0 if view.stripe == STRIPES - 1 else 3)
    first_x = 0 if view.stripe == 0 else -3
    last_xc = view.ctus * CTB_SIZE // 2 - 1 + (0 if view.stripe == STRIPES - 1 else 2)
    first_xc = 0 if view.stripe == 0 else -2
    for row in range(ctu_rows(view.height)):
        for c in range(view.ctus):
            own, above = view.sets[(row, c)]
            memory = [0] * MEMORY_WORDS
            memory[:SET_WORDS] = own
            memory[ABOVE_BASE:ABOVE_BASE + SET_WORDS] = above
            words.append(memory)
            bands = ctu_bands(view.height, row)
            for index, (top, deferred, vb_below) in enumerate(bands):
                row_top, row_bottom = side_rows(view.height, top)
                for x in range(-3, 136):
                    column = min(max(CTB_SIZE * c + min(x, 130), first_x), last_x)
                    luma = 0
                    for i in range(10):
                        y = min(max(top + i - 3, row_top), row_bottom)
                        luma |= view.luma_at(y, column) << (10 * i)
                    chroma = 0
                    if x % 2:
                        xc = min(max(CTB_SIZE // 2 * c + min((x - 1) // 2, 65), first_xc), last_xc)
                        for component in range(2):
                            for i in range(6):
                                yc = min(max(top // 2 + i - 2, row_top // 2), row_bottom // 2)
                                chroma |= view.chroma_at(component, yc, xc) << (60 * component + 10 * i)
                    beats.append(pack(dict(
                        ctu_end=int(index == len(bands) - 1 and x == 135), s=view.ctus, h=view.height,
                        pic=view.number, slot=slot, vb_below=int(vb_below), deferred=int(deferred), y=top,
                        ctu=c, last=int(x == 135), first=int(x == -3), x=x, chroma_valid=x % 2,
                        chroma=chroma, luma=luma)))
            slot ^= 1
    return beats, words, slot


# expected output in the partition's order

def output_order(height, ctus):
    for row in range(ctu_rows(height)):
        for c in range(ctus):
            for top, _, _ in ctu_bands(height, row):
                yield c, top


def expected_output(number, height, ctus, stripe, luma, cb, cr):
    x0 = stripe * ctus * CTB_SIZE
    luma_out = []
    chroma_out = []
    for c, top in output_order(height, ctus):
        for x in range(c * CTB_SIZE, (c + 1) * CTB_SIZE):
            for y in range(top, top + 4):
                luma_out.append(((number & 7) << 34) | (y << 21) | (x << 10) | luma[y][x0 + x])
        yc = top // 2
        for xc in range(c * CTB_SIZE // 2, (c + 1) * CTB_SIZE // 2):
            for y, plane, component in ((yc, cb, 0), (yc, cr, 1), (yc + 1, cb, 0), (yc + 1, cr, 1)):
                value = plane[y][x0 // 2 + xc]
                chroma_out.append(((number & 7) << 33) | (component << 32) | (y << 20) | (xc << 10) | value)
    return luma_out, chroma_out


# case folders: the stripe's picture rebuilt from its pix_, halo_ and cfg_ beats

def ctu_input_bands(height, row):
    return -(-min(CTB_SIZE, height - CTB_SIZE * row) // 4)


def put_sample_beat(view, beat, top, x, xc):
    if (beat >> 45) & 1:
        for component in range(2):
            for i in range(2):
                view.chroma[component][(top // 2 + i, xc)] = (beat >> (20 * component + 10 * i)) & 1023
    else:
        for i in range(4):
            view.luma[(top + i, x)] = (beat >> (10 * i)) & 1023


def read_case(folder):
    meta = read_hex(folder / "meta.hex")
    ctus, stripe = meta[0], meta[1]
    cfg = read_hex(folder / "cfg.hex")
    pix = read_hex(folder / "pix.hex")
    halo = {"w": read_hex(folder / "halo_w.hex"), "e": read_hex(folder / "halo_e.hex")}

    views = []
    for entry in cfg:
        address, data = entry >> 64, entry & ((1 << 64) - 1)
        if address == 0x80:
            number, height = data & 7, (data >> 7) & 8191
            row, column = (data >> 20) & 63, (data >> 26) & 15
            if row == 0 and column == 0:
                views.append(StripeView(number, ctus, height, stripe))
            current = [[0] * SET_WORDS, [0] * SET_WORDS]
            views[-1].sets[(row, column)] = current
        elif address < ABOVE_BASE + SET_WORDS:
            current[address >= ABOVE_BASE][address % ABOVE_BASE] = data

    position = 0
    for view in views:
        for row in range(ctu_rows(view.height)):
            for c in range(ctus):
                for band in range(ctu_input_bands(view.height, row)):
                    top = CTB_SIZE * row + 4 * band
                    for m in range(CTB_SIZE // 2):
                        for k, (x, xc) in enumerate(((2 * m, None), (2 * m + 1, None), (None, m))):
                            put_sample_beat(view, pix[position + k], top, CTB_SIZE * c + (x or 0),
                                            CTB_SIZE // 2 * c + (xc or 0))
                        position += 3

    # halo beats in the neighbour's stream order
    order = {"w": ((-3, None), (None, -2), (-2, None), (-1, None), (None, -1)),
             "e": ((0, None), (1, None), (None, 0), (2, None), (None, 1))}
    for side in ("w", "e"):
        if (side == "w" and stripe == 0) or (side == "e" and stripe == STRIPES - 1):
            continue
        position = 0
        for view in views:
            base, base_c = (0, 0) if side == "w" else (ctus * CTB_SIZE, ctus * CTB_SIZE // 2)
            for row in range(ctu_rows(view.height)):
                for band in range(ctu_input_bands(view.height, row)):
                    top = CTB_SIZE * row + 4 * band
                    for k, (x, xc) in enumerate(order[side]):
                        put_sample_beat(view, halo[side][position + k], top, base + (x or 0),
                                        base_c + (xc or 0))
                    position += 5
    return views


def make_from_case(folder):
    beats, words = [], []
    slot = 0
    views = read_case(folder)
    for view in views:
        more_beats, more_words, slot = column_beats(view, slot)
        beats += more_beats
        words += more_words
    return beats, words, read_hex(folder / "luma.hex"), read_hex(folder / "chroma.hex"), views[0].stripe


# random pictures through the model

def random_set(generator, flags):
    filter_set = FilterSet()
    filter_set.luma_coeff = [[generator.randint(-128, 127) for _ in range(12)] for _ in range(25)]
    filter_set.luma_clip = [[generator.randint(0, 3) for _ in range(12)] for _ in range(25)]
    filter_set.chroma_coeff = [[generator.randint(-128, 127) for _ in range(6)] for _ in range(2)]
    filter_set.chroma_clip = [[generator.randint(0, 3) for _ in range(6)] for _ in range(2)]
    filter_set.cc_coeff = [[generator.randint(-64, 64) for _ in range(7)] for _ in range(2)]
    for name in FLAG_NAMES:
        setattr(filter_set, name, generator.random() < flags[name])
    return filter_set


def random_picture(generator, number, ctus, height, flags, texture):
    width = ctus * CTB_SIZE * STRIPES

    def plane(rows, columns):
        if texture == "noise":
            return [[generator.randint(0, 1023) for _ in range(columns)] for _ in range(rows)]
        # smooth ramps with noise, so that every class occurs
        data = []
        for y in range(rows):
            line = []
            for x in range(columns):
                value = (x * ((y // 16) % 5) + y * ((x // 16) % 3) * 2) % 900 + generator.randint(0, 60)
                line.append(min(value, 1023))
            data.append(line)
        return data

    sets = [[random_set(generator, flags) for _ in range(ctus * STRIPES)] for _ in range(ctu_rows(height))]
    return Picture(width, height, plane(height, width), plane(height // 2, width // 2),
                   plane(height // 2, width // 2), sets, number)


def make_random(arguments):
    generator = random.Random(arguments.seed)
    flags = {name: arguments.flag_rate for name in FLAG_NAMES}
    for name in ("luma_on", "cb_on", "cr_on", "cc_cb_on", "cc_cr_on"):
        flags[name] = arguments.on_rate
    beats, words, luma_out, chroma_out = [], [], [], []
    slot = 0
    for number, height in enumerate(arguments.heights):
        picture = random_picture(generator, number, arguments.ctus, height, flags, arguments.texture)
        luma, cb, cr = alf_picture(picture)
        view = view_of_picture(picture, arguments.ctus, arguments.stripe)
        more_beats, more_words, slot = column_beats(view, slot)
        beats += more_beats
        words += more_words
        more_luma, more_chroma = expected_output(number, height, arguments.ctus, arguments.stripe, luma, cb, cr)
        luma_out += more_luma
        chroma_out += more_chroma
    return beats, words, luma_out, chroma_out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, required=True, help="folder for the bench's files")
    parser.add_argument("--case", type=pathlib.Path, help="case folder to take instead of a random picture")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--ctus", type=int, default=2, help="CTUs per stripe")
    parser.add_argument("--stripe", type=int, default=1)
    parser.add_argument("--heights", type=lambda text: [int(h) for h in text.split(",")], default=[136])
    parser.add_argument("--flag-rate", type=float, default=0.3, help="chance of each pad flag")
    parser.add_argument("--on-rate", type=float, default=0.8, help="chance of each filter enable")
    parser.add_argument("--texture", choices=("noise", "ramps"), default="ramps")
    arguments = parser.parse_args()

    if arguments.case:
        beats, words, luma_out, chroma_out, arguments.stripe = make_from_case(arguments.case)
    else:
        beats, words, luma_out, chroma_out = make_random(arguments)
    arguments.out.mkdir(parents=True, exist_ok=True)
    write_hex(arguments.out / "beats.hex", beats, (BEAT_BITS + 3) // 4)
    write_hex(arguments.out / "sets.hex", [word for memory in words for word in memory], 16)
    write_hex(arguments.out / "luma.hex", luma_out, 10)
    write_hex(arguments.out / "chroma.hex", chroma_out, 9)
    write_hex(arguments.out / "counts.hex", [len(beats), len(words), len(luma_out), len(chroma_out),
                                            arguments.stripe], 8)
    print(f"{len(beats)} beats, {len(words)} CTUs, {len(luma_out)} luma, {len(chroma_out)} chroma")


if __name__ == "__main__":
    main()
