#!/usr/bin/env python3
import argparse
import pathlib
import random

import numpy as np

CTU = 128
STRIPES = 6
LUMA_HALO = 3
CHROMA_HALO = 2


def bands_of_row(height, row):
    rest = height - CTU * row
    return 31 if rest >= CTU else rest // 4


def has_vb(height, row):
    return height - CTU * row >= CTU


def input_bands(height, row):
    return 32 if has_vb(height, row) else bands_of_row(height, row)


def rows_of(height):
    return (height + CTU - 1) // CTU


def luma_beat(samples):
    word = 0
    for index, value in enumerate(samples):
        word |= int(value) << (10 * index)
    return word


def chroma_beat(cb, cr):
    return luma_beat([cb[0], cb[1], cr[0], cr[1]]) | (1 << 45)


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def read_hex(path):
    if not path.exists():
        return []
    return [int(line, 16) for line in path.read_text().split()]


# case making

def make_case(folder, width, heights, stripe, seed, flat):
    rng = np.random.default_rng(seed)
    folder.mkdir(parents=True, exist_ok=True)
    pix, cfg, halo_w, halo_e = [], [], [], []
    ctu_words = []
    for number, height in enumerate(heights):
        columns = CTU * width * STRIPES
        if flat:
            luma = (np.arange(height)[:, None] * 16 + np.arange(columns)[None, :]) % 1024
            cb = (np.arange(height // 2)[:, None] * 8 + np.arange(columns // 2)[None, :] + 300) % 1024
            cr = (np.arange(height // 2)[:, None] * 8 + np.arange(columns // 2)[None, :] + 700) % 1024
        else:
            luma = rng.integers(0, 1024, size=(height, columns))
            cb = rng.integers(0, 1024, size=(height // 2, columns // 2))
            cr = rng.integers(0, 1024, size=(height // 2, columns // 2))

        def band_beats(stripe_index, row, ctu, band):
            beats = []
            x0 = CTU * (width * stripe_index + ctu)
            y0 = CTU * row + 4 * band
            for pair in range(64):
                for column in (2 * pair, 2 * pair + 1):
                    beats.append(luma_beat(luma[y0:y0 + 4, x0 + column]))
                xc = x0 // 2 + pair
                beats.append(chroma_beat(cb[y0 // 2:y0 // 2 + 2, xc], cr[y0 // 2:y0 // 2 + 2, xc]))
            return beats

        for row in range(rows_of(height)):
            for ctu in range(width):
                head = (number % 8) | (width << 3) | (height << 7) | (row << 20) | (ctu << 26)
                cfg.append((0x80 << 64) | head)
                for word in list(range(55)) + list(range(64, 119)):
                    cfg.append((word << 64) | int(rng.integers(0, 1 << 63)))
                ctu_words.append(head)
                for band in range(input_bands(height, row)):
                    pix.extend(band_beats(stripe, row, ctu, band))
            for band in range(input_bands(height, row)):
                deferred = 1 << 44 if band == 31 else 0
                if stripe > 0:
                    beats = band_beats(stripe - 1, row, width - 1, band)
                    halo_w.extend(beat | deferred for beat in beats[187:192])
                if stripe < STRIPES - 1:
                    beats = band_beats(stripe + 1, row, 0, band)
                    picked = [beats[0], beats[1], beats[2], beats[3], beats[5]]
                    halo_e.extend(beat | deferred for beat in picked)
    write_hex(folder / "pix.hex", pix, 12)
    write_hex(folder / "cfg.hex", cfg, 18)
    write_hex(folder / "halo_w.hex", halo_w, 12)
    write_hex(folder / "halo_e.hex", halo_e, 12)
    meta = [0] * 18
    meta[0] = width
    meta[1] = stripe
    meta[2] = len(heights)
    meta[12] = len(pix)
    meta[13] = len(cfg)
    meta[14] = len(halo_w)
    meta[15] = len(halo_e)
    meta[16] = heights[0]
    write_hex(folder / "meta.hex", meta, 8)


# case reading

class Picture:
    def __init__(self, number, width, height):
        self.number = number
        self.width = width
        self.height = height
        columns = CTU * width
        self.luma = np.full((height, columns + 2 * LUMA_HALO), -1, dtype=np.int64)
        self.chroma = np.full((2, height // 2, columns // 2 + 2 * CHROMA_HALO), -1, dtype=np.int64)

    def put_luma(self, y0, x, word):
        for row in range(4):
            self.luma[y0 + row, x + LUMA_HALO] = (word >> (10 * row)) & 1023

    def put_chroma(self, y0, xc, word):
        for row in range(2):
            self.chroma[0, y0 // 2 + row, xc + CHROMA_HALO] = (word >> (10 * row)) & 1023
            self.chroma[1, y0 // 2 + row, xc + CHROMA_HALO] = (word >> (20 + 10 * row)) & 1023


def read_case(folder):
    cfg = read_hex(folder / "cfg.hex")
    pix = read_hex(folder / "pix.hex")
    meta = read_hex(folder / "meta.hex")
    stripe = meta[1]
    heads = []
    for entry in cfg:
        if entry >> 64 == 0x80:
            data = entry & ((1 << 64) - 1)
            heads.append(dict(pic=data & 7, width=(data >> 3) & 15, height=(data >> 7) & 8191,
                              row=(data >> 20) & 63, ctu=(data >> 26) & 15))
    pictures = []
    position = 0
    for head in heads:
        if head["row"] == 0 and head["ctu"] == 0:
            pictures.append(Picture(head["pic"], head["width"], head["height"]))
        picture = pictures[-1]
        for band in range(input_bands(picture.height, head["row"])):
            y0 = CTU * head["row"] + 4 * band
            x0 = CTU * head["ctu"]
            for pair in range(64):
                picture.put_luma(y0, x0 + 2 * pair, pix[position])
                picture.put_luma(y0, x0 + 2 * pair + 1, pix[position + 1])
                picture.put_chroma(y0, x0 // 2 + pair, pix[position + 2])
                position += 3
    for side, name in ((0, "halo_w.hex"), (1, "halo_e.hex")):
        beats = read_hex(folder / name)
        position = 0
        for picture in pictures:
            if (side == 0 and stripe == 0) or (side == 1 and stripe == STRIPES - 1):
                continue
            edge = -LUMA_HALO if side == 0 else CTU * picture.width
            edge_c = -CHROMA_HALO if side == 0 else CTU * picture.width // 2
            for row in range(rows_of(picture.height)):
                for band in range(input_bands(picture.height, row)):
                    y0 = CTU * row + 4 * band
                    group = beats[position:position + 5]
                    position += 5
                    luma = [group[0], group[2], group[3]] if side == 0 else [group[0], group[1], group[3]]
                    chroma = [group[1], group[4]] if side == 0 else [group[2], group[4]]
                    for index, word in enumerate(luma):
                        picture.put_luma(y0, edge + index, word)
                    for index, word in enumerate(chroma):
                        picture.put_chroma(y0, edge_c + index, word)
    return stripe, pictures


# expected column stream

def region(height, y):
    # rows between two virtual boundaries, clipped to the picture
    boundaries = [CTU * row + 124 for row in range(rows_of(height)) if has_vb(height, row)]
    top = max([b for b in boundaries if b <= y], default=0)
    bottom = min([b - 1 for b in boundaries if b > y], default=height - 1)
    return top, min(bottom, height - 1)


def band_list(picture):
    # (CTU of the picture in stream order, CTU column, band top, deferred, virtual boundary below)
    height = picture.height
    width = picture.width
    last = rows_of(height) - 1
    for row in range(last + 1):
        for ctu in range(width):
            number = row * width + ctu
            if row > 0:
                yield number, ctu, CTU * row - 4, True, False
            for band in range(bands_of_row(height, row)):
                y0 = CTU * row + 4 * band
                yield number, ctu, y0, False, has_vb(height, row) and band == 30
            if row == last and has_vb(height, row):
                yield number, ctu, CTU * row + 124, True, False


def expected_beats(stripe, pictures):
    beats = []
    first_ctu = 0
    for picture in pictures:
        width = picture.width
        low = 0 if stripe == 0 else -LUMA_HALO
        high = CTU * width - 1 if stripe == STRIPES - 1 else CTU * width + LUMA_HALO - 1
        low_c = 0 if stripe == 0 else -CHROMA_HALO
        high_c = CTU * width // 2 - 1 if stripe == STRIPES - 1 else CTU * width // 2 + CHROMA_HALO - 1
        for number, ctu, y0, deferred, vb_below in band_list(picture):
            top, bottom = region(picture.height, y0)
            slot = (first_ctu + number) % 2
            for x in range(-3, 136):
                column = min(max(CTU * ctu + min(x, 130), low), high)
                luma = 0
                for row in range(10):
                    y = min(max(y0 + row - 3, top), bottom)
                    value = picture.luma[y, column + LUMA_HALO]
                    assert value >= 0, (picture.number, y, column)
                    luma |= int(value) << (10 * row)
                chroma = 0
                odd = x % 2 == 1
                if odd:
                    xc = min(max(CTU * ctu // 2 + min((x - 1) // 2, 65), low_c), high_c)
                    for component in range(2):
                        for row in range(6):
                            yc = min(max(y0 // 2 + row - 2, top // 2), bottom // 2)
                            value = picture.chroma[component, yc, xc + CHROMA_HALO]
                            assert value >= 0, (picture.number, component, yc, xc)
                            chroma |= int(value) << (60 * component + 10 * row)
                fields = (picture.number & 7, slot, int(vb_below), int(deferred), y0, ctu, picture.height, width,
                          int(x == 135), int(x == -3), x & 511, int(odd), chroma, luma)
                beats.append(fields)
        first_ctu += rows_of(picture.height) * width
    return beats


def pack(fields):
    widths = (3, 1, 1, 1, 13, 4, 13, 4, 1, 1, 9, 1, 120, 100)
    word = 0
    for value, bits in zip(fields, widths):
        word = (word << bits) | (value & ((1 << bits) - 1))
    return word


def main():
    parser = argparse.ArgumentParser(description="cases and expected column beats for the line-buffer unit bench")
    parser.add_argument("case", type=pathlib.Path, help="case folder")
    parser.add_argument("--make", action="store_true", help="make a random case in the folder first")
    parser.add_argument("--width", type=int, default=2, help="CTUs per stripe")
    parser.add_argument("--heights", default="136", help="picture heights, comma separated")
    parser.add_argument("--stripe", type=int, default=1)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--flat", action="store_true", help="position-coded samples instead of random ones")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="expected column beats (hex)")
    arguments = parser.parse_args()
    if arguments.make:
        heights = [int(value) for value in arguments.heights.split(",")]
        make_case(arguments.case, arguments.width, heights, arguments.stripe, arguments.seed, arguments.flat)
    stripe, pictures = read_case(arguments.case)
    beats = expected_beats(stripe, pictures)
    write_hex(arguments.out, [pack(fields) for fields in beats], 68)
    print(f"{len(beats)} column beats, {len(pictures)} pictures, stripe {stripe}")


if __name__ == "__main__":
    main()
