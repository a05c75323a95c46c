import argparse
import os
import random

from model.alf import CTB_SIZE, FLAG_NAMES, SAMPLE_MAX, FilterSet, Picture, alf_picture, block_gradients
from model.streams import (
    STRIPES, cfg_writes, chroma_output, fabric_beats, halo_e_beats, halo_w_beats, luma_output, pix_beats, stream,
)

ENABLE_NAMES = FLAG_NAMES[:5]


# content

def smooth_plane(generator, width, height, noise):
    # a directional sawtooth per 64 x 64 region, so the classes vary, plus noise
    regions = {}
    plane = []
    for y in range(height):
        row = []
        for x in range(width):
            key = (x // 64, y // 64)
            if key not in regions:
                regions[key] = (generator.randint(-5, 5), generator.randint(-5, 5), generator.randint(6, 40),
                                generator.randint(20, 400), generator.randint(100, 600))
            step_x, step_y, period, amplitude, base = regions[key]
            phase = (x * step_x + y * step_y) % period
            triangle = abs(2 * phase - period)
            value = base + amplitude * triangle // period + generator.randint(-noise, noise)
            row.append(min(SAMPLE_MAX, max(0, value)))
        plane.append(row)
    return plane


def dense_plane(generator, width, height):
    return [[generator.randint(0, SAMPLE_MAX) for _ in range(width)] for _ in range(height)]


# filter sets

def random_coeff(generator, low, high):
    # mostly small taps, as real filters have, with the extremes now and then
    if generator.random() < 0.1:
        return generator.choice((low, high))
    return generator.randint(-24, 24)


def random_set(generator, enables=True):
    filter_set = FilterSet()
    filter_set.luma_coeff = [[random_coeff(generator, -128, 127) for _ in range(12)] for _ in range(25)]
    filter_set.luma_clip = [[generator.randint(0, 3) for _ in range(12)] for _ in range(25)]
    filter_set.chroma_coeff = [[random_coeff(generator, -128, 127) for _ in range(6)] for _ in range(2)]
    filter_set.chroma_clip = [[generator.randint(0, 3) for _ in range(6)] for _ in range(2)]
    filter_set.cc_coeff = [[random_coeff(generator, -64, 64) for _ in range(7)] for _ in range(2)]
    for name in ENABLE_NAMES:
        setattr(filter_set, name, enables)
    return filter_set


def make_picture(generator, ctus_per_stripe, height, number, dense=False):
    width = STRIPES * ctus_per_stripe * CTB_SIZE
    if dense:
        planes = [dense_plane(generator, width, height), dense_plane(generator, width // 2, height // 2),
                  dense_plane(generator, width // 2, height // 2)]
    else:
        planes = [smooth_plane(generator, width, height, 6), smooth_plane(generator, width // 2, height // 2, 4),
                  smooth_plane(generator, width // 2, height // 2, 4)]
    rows = -(-height // CTB_SIZE)
    sets = [[random_set(generator) for _ in range(width // CTB_SIZE)] for _ in range(rows)]
    return Picture(width, height, planes[0], planes[1], planes[2], sets, number)


def set_pad(picture, row, column, side):
    # mark both CTBs on the edge, as a slice or tile boundary does
    opposite = {"left": "right", "right": "left", "top": "bottom", "bottom": "top"}
    step = {"left": (0, -1), "right": (0, 1), "top": (-1, 0), "bottom": (1, 0)}
    setattr(picture.sets[row][column], "pad_" + side, True)
    other_row = row + step[side][0]
    other_column = column + step[side][1]
    if 0 <= other_row < len(picture.sets) and 0 <= other_column < len(picture.sets[0]):
        setattr(picture.sets[other_row][other_column], "pad_" + opposite[side], True)


# cases

def case_basic(generator):
    return 2, 1, [make_picture(generator, 2, 32, 0)]


def case_vb_sets(generator):
    picture = make_picture(generator, 2, 136, 1)
    for column in range(len(picture.sets[0])):
        upper, lower = picture.sets[0][column], picture.sets[1][column]
        upper_on = column % 2 == 0
        for index, name in enumerate(ENABLE_NAMES):
            on = upper_on if (index + column // 2) % 3 else not upper_on
            setattr(upper, name, on)
            setattr(lower, name, not on)
    return 2, 2, [picture]


def case_h224(generator):
    return 2, 0, [make_picture(generator, 2, 224, 2)]


def case_h256(generator):
    # two full CTU rows: the last one keeps its virtual boundary and its
    # deferred rows follow each CTU's own bands
    picture = make_picture(generator, 2, 256, 4)
    picture.sets[1][8].luma_on = False
    picture.sets[1][9].cb_on = False
    return 2, 4, [picture]


def case_wide(generator):
    # ten CTUs a stripe and two CTU rows: the widest stripe, and the line ring wraps
    picture = make_picture(generator, 10, 136, 2)
    return 10, 2, [picture]


def case_three(generator):
    # three CTUs a stripe, two CTU rows, east picture edge
    picture = make_picture(generator, 3, 136, 7)
    return 3, 5, [picture]


def case_tall(generator):
    # four full CTU rows between two short pictures: the last row's deferred rows close each of its CTUs,
    # and one filter is off or one edge padded in a few CTBs of the tall picture
    pictures = [make_picture(generator, 2, height, number) for height, number in ((24, 6), (512, 7), (8, 0))]
    sets = pictures[1].sets
    sets[1][2].luma_on = False
    sets[2][3].cb_on = False
    sets[1][4].cc_cb_on = False
    sets[3][7].cc_cr_on = False
    sets[2][10].cr_on = False
    set_pad(pictures[1], 2, 5, "right")
    set_pad(pictures[1], 1, 8, "bottom")
    return 2, 1, pictures


def case_heights(generator):
    return 2, 5, [make_picture(generator, 2, height, number)
                  for height, number in ((16, 5), (136, 6), (24, 7))]


def case_pads(generator):
    picture = make_picture(generator, 2, 136, 3)
    # the edge between stripes 1 and 2
    set_pad(picture, 0, 3, "right")
    set_pad(picture, 1, 3, "right")
    # between the CTU rows, in stripes 1, 2 and 3
    for column in (2, 4, 5, 7):
        set_pad(picture, 0, column, "bottom")
    # within stripe 2 and at its east edge
    set_pad(picture, 0, 4, "right")
    set_pad(picture, 1, 5, "right")
    return 2, 2, [picture]


def case_many_pictures(generator):
    return 2, 3, [make_picture(generator, 2, 8, (3 + index) % 8) for index in range(12)]


def case_workload(generator):
    return 2, 4, [make_picture(generator, 2, 64, number, dense=True) for number in (4, 5)]


def case_flat(generator):
    picture = make_picture(generator, 2, 16, 6)
    for row in picture.sets:
        for filter_set in row:
            filter_set.luma_on = filter_set.cb_on = filter_set.cr_on = False
    return 2, 1, [picture]


def case_vb_activity(generator):
    # a near checkerboard of 0 and 1023 around the virtual boundary, each sample up to 72 off, puts sumH + sumV
    # of many blocks at CTB rows 120 and 124 between 87,382 and 89,941, where (sumH + sumV) * 3 needs 19 bits
    picture = make_picture(generator, 2, 136, 1)
    for y in range(116, 131):
        for x in range(picture.width):
            offset = generator.randint(0, 72)
            picture.luma[y][x] = SAMPLE_MAX - offset if (x + y) % 2 else offset
    sums = [sum(block_gradients(picture, x0, y0)[:2]) for y0 in (120, 124) for x0 in range(0, picture.width, 4)]
    assert any(87382 <= total <= 89941 for total in sums)
    return 2, 0, [picture]


def case_drift(generator):
    return 2, 5, [make_picture(generator, 2, 8, index % 8) for index in range(12)]


def case_small(generator):
    return 2, 3, [make_picture(generator, 2, height, number) for height, number in ((8, 6), (16, 7))]


def case_mixed(generator):
    # eleven one-row pictures whose S and H change from picture to picture
    geometry = ((3, 16), (3, 24), (2, 16), (3, 8), (2, 24), (2, 8), (2, 8), (2, 8), (3, 16), (2, 24), (3, 24))
    pictures = [make_picture(generator, ctus, height, index % 8) for index, (ctus, height) in enumerate(geometry)]
    return geometry[0][0], 2, pictures


CASES = {
    "basic": case_basic,
    "vb_sets": case_vb_sets,
    "h224": case_h224,
    "heights": case_heights,
    "pads": case_pads,
    "many_pictures": case_many_pictures,
    "workload": case_workload,
    "flat": case_flat,
    "h256": case_h256,
    "wide": case_wide,
    "three": case_three,
    "tall": case_tall,
    "vb_activity": case_vb_activity,
    "drift": case_drift,
    "small": case_small,
    "mixed": case_mixed,
}


# files

def write_hex(path, values, digits):
    with open(path, "w", newline="\n") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def write_case(folder, ctus_per_stripe, stripe, pictures):
    os.makedirs(folder, exist_ok=True)
    filtered = [alf_picture(picture) for picture in pictures]

    streams = [stream(pictures, k) for k in range(STRIPES)]
    pix = pix_beats(pictures, stripe)
    cfg = [(address << 64) | data for address, data in cfg_writes(pictures, stripe)]
    halo_w = halo_w_beats(pictures, stripe)
    halo_e = halo_e_beats(pictures, stripe)
    luma = [(number << 34) | (y << 21) | (x << 10) | value
            for number, y, x, value in luma_output(pictures, filtered, stripe)]
    chroma = [(number << 33) | (component << 32) | (y << 20) | (x << 10) | value
              for number, component, y, x, value in chroma_output(pictures, filtered, stripe)]
    fabric = [(tag << 160) | data for tag, data in fabric_beats(pictures, filtered)]

    for k, beats in enumerate(streams):
        write_hex(os.path.join(folder, f"sao{k}.hex"), beats, 12)
    write_hex(os.path.join(folder, "pix.hex"), pix, 12)
    write_hex(os.path.join(folder, "cfg.hex"), cfg, 18)
    write_hex(os.path.join(folder, "halo_w.hex"), halo_w, 12)
    write_hex(os.path.join(folder, "halo_e.hex"), halo_e, 12)
    write_hex(os.path.join(folder, "luma.hex"), luma, 10)
    write_hex(os.path.join(folder, "chroma.hex"), chroma, 9)
    write_hex(os.path.join(folder, "fs.hex"), fabric, 47)

    meta = [ctus_per_stripe, stripe, len(pictures), len(luma), len(chroma), len(fabric)]
    meta += [len(beats) for beats in streams]
    meta += [len(pix), len(cfg), len(halo_w), len(halo_e), pictures[0].height, 0]
    write_hex(os.path.join(folder, "meta.hex"), meta, 8)
    return meta


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model.cases")
    parser.add_argument("--out", required=True, help="folder that receives one subfolder per case")
    parser.add_argument("--case", action="append", choices=sorted(CASES), help="make only this case")
    arguments = parser.parse_args()

    for index, name in enumerate(CASES):
        if arguments.case and name not in arguments.case:
            continue
        generator = random.Random(1000 + index)
        ctus_per_stripe, stripe, pictures = CASES[name](generator)
        meta = write_case(os.path.join(arguments.out, name), ctus_per_stripe, stripe, pictures)
        print(f"{name}: stripe {stripe}, {len(pictures)} pictures, {meta[3]} luma, {meta[4]} chroma, {meta[5]} fs beats")


if __name__ == "__main__":
    main()
