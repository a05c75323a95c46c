import functools
from pathlib import Path

import pytest

from model.alf import FilterSet, Picture, alf_picture
from model.cases import CASES

CASE_ROOT = Path(__file__).resolve().parent.parent / "tests" / "cases"
DIGITS = {"meta": 8, "pix": 12, "cfg": 18, "halo_w": 12, "halo_e": 12, "luma": 10, "chroma": 9, "fs": 47}
DIGITS.update({f"sao{k}": 12 for k in range(6)})

# cases small enough to filter again here
REFILTERED = ("basic", "flat", "many_pictures", "small")


def read_hex(folder, name):
    lines = (folder / f"{name}.hex").read_text().split("\n")
    assert lines[-1] == "", f"{name}.hex does not end in a newline"
    values = []
    for number, line in enumerate(lines[:-1], 1):
        assert len(line) == DIGITS[name], f"{name}.hex line {number}"
        values.append(int(line, 16))
    return values


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def decode_stream(beats):
    # pictures as the interface defines the packets, without the generator's code
    pictures = []
    ctu = None
    for beat in beats:
        kind = field(beat, 47, 46)
        if kind == 1:
            assert field(beat, 25, 0) == 0
            pictures.append({"number": field(beat, 45, 43), "s": field(beat, 42, 39), "h": field(beat, 38, 26),
                             "ctus": []})
        elif kind == 2:
            assert field(beat, 35, 0) == 0
            ctu = {"row": field(beat, 45, 40), "column": field(beat, 39, 36), "halves": {}, "samples": []}
            pictures[-1]["ctus"].append(ctu)
        elif kind == 3:
            assert field(beat, 37, 32) == 0
            index = field(beat, 45, 38)
            assert index not in ctu["halves"]
            ctu["halves"][index] = field(beat, 31, 0)
        else:
            assert field(beat, 44, 40) == 0
            ctu["samples"].append(beat)
    return pictures


def words_of(ctu, base):
    return [ctu["halves"][2 * (base + w)] | (ctu["halves"][2 * (base + w) + 1] << 32) for w in range(55)]


def rebuild(streams):
    # the pictures and filter sets that the six streams carry
    decoded = [decode_stream(beats) for beats in streams]
    pictures = []
    for index, head in enumerate(decoded[0]):
        s, height = head["s"], head["h"]
        width = 6 * s * 128
        luma = [[None] * width for _ in range(height)]
        cb = [[None] * (width // 2) for _ in range(height // 2)]
        cr = [[None] * (width // 2) for _ in range(height // 2)]
        rows = -(-height // 128)
        sets = [[None] * (6 * s) for _ in range(rows)]
        for stripe in range(6):
            picture = decoded[stripe][index]
            assert (picture["number"], picture["s"], picture["h"]) == (head["number"], s, height)
            assert [(c["row"], c["column"]) for c in picture["ctus"]] == [(r, c) for r in range(rows) for c in range(s)]
            for ctu in picture["ctus"]:
                assert sorted(ctu["halves"]) == list(range(110)) + list(range(128, 238))
                x0 = (stripe * s + ctu["column"]) * 128
                y0 = ctu["row"] * 128
                sets[ctu["row"]][stripe * s + ctu["column"]] = FilterSet.from_words(words_of(ctu, 0))
                bands = -(-min(128, height - y0) // 4)
                assert len(ctu["samples"]) == 192 * bands
                for n, beat in enumerate(ctu["samples"]):
                    band, position = divmod(n, 192)
                    pair, slot = divmod(position, 3)
                    y = y0 + 4 * band
                    assert field(beat, 45, 45) == (slot == 2)
                    if slot < 2:
                        for i in range(4):
                            luma[y + i][x0 + 2 * pair + slot] = field(beat, 10 * i + 9, 10 * i)
                    else:
                        xc = x0 // 2 + pair
                        cb[y // 2][xc] = field(beat, 9, 0)
                        cb[y // 2 + 1][xc] = field(beat, 19, 10)
                        cr[y // 2][xc] = field(beat, 29, 20)
                        cr[y // 2 + 1][xc] = field(beat, 39, 30)
        pictures.append(Picture(width, height, luma, cb, cr, sets, head["number"]))
    return decoded, pictures


@functools.lru_cache(maxsize=None)
def load_case(name):
    folder = CASE_ROOT / name
    files = {file: read_hex(folder, file) for file in DIGITS}
    decoded, pictures = rebuild([files[f"sao{k}"] for k in range(6)])
    return name, files, decoded, pictures


@pytest.fixture(params=sorted(CASES))
def case(request):
    return load_case(request.param)


def test_counts(case):
    _, files, decoded, pictures = case
    meta = files["meta"]
    assert len(meta) == 18
    names = ["luma", "chroma", "fs"] + [f"sao{k}" for k in range(6)] + ["pix", "cfg", "halo_w", "halo_e"]
    assert meta[3:16] == [len(files[name]) for name in names]
    assert meta[0] == decoded[0][0]["s"]
    assert meta[2] == len(pictures)
    assert meta[16] == pictures[0].height
    assert meta[17] == 0


def test_partition_links(case):
    _, files, decoded, pictures = case
    stripe = files["meta"][1]
    own = decoded[stripe]
    assert files["pix"] == [beat for picture in own for ctu in picture["ctus"] for beat in ctu["samples"]]

    writes = []
    for picture in own:
        for ctu in picture["ctus"]:
            head = (picture["number"] | (picture["s"] << 3) | (picture["h"] << 7) | (ctu["row"] << 20)
                    | (ctu["column"] << 26))
            writes.append((0x80 << 64) | head)
            for base in (0, 64):
                writes += [((base + w) << 64) | word for w, word in enumerate(words_of(ctu, base))]
    assert files["cfg"] == writes

    for name, source, columns in (("halo_w", stripe - 1, ((125, 126, 127), (62, 63))),
                                  ("halo_e", stripe + 1, ((0, 1, 2), (0, 1)))):
        expected = []
        if 0 <= source < 6:
            for picture in decoded[source]:
                rows = -(-picture["h"] // 128)
                last_height = picture["h"] - 128 * (rows - 1)
                edge = picture["s"] - 1 if name == "halo_w" else 0
                for ctu in picture["ctus"]:
                    if ctu["column"] != edge:
                        continue
                    vb = ctu["row"] < rows - 1 or last_height > 124
                    for n, beat in enumerate(ctu["samples"]):
                        band, position = divmod(n, 192)
                        pair, slot = divmod(position, 3)
                        column = pair if slot == 2 else 2 * pair + slot
                        if column in columns[slot == 2]:
                            expected.append(beat | ((vb and band == 31) << 44))
        assert files[name] == expected


def stripe_ctus(picture):
    return picture.width // (6 * 128)


def test_output_order(case):
    _, files, _, pictures = case
    picture_index = []
    for index, picture in enumerate(pictures):
        picture_index += [index] * (picture.height * 128 * stripe_ctus(picture))
    luma = [(field(v, 36, 34), field(v, 33, 21), field(v, 20, 10)) for v in files["luma"]]
    assert len(luma) == len(picture_index)
    heights = []
    for picture in pictures:
        heights += [picture.height] * (picture.height * 128 * stripe_ctus(picture))

    def processing_row(n, y):
        # the deferred rows of a last CTU row of 128 rows close the processing row above
        row = (y + 4) // 128
        if heights[n] % 128 == 0 and y >= heights[n] - 4:
            row -= 1
        return row

    keyed = [(picture_index[n], processing_row(n, y), x // 128, (y + 4) // 4, x, y) for n, (_, y, x) in enumerate(luma)]
    assert keyed == sorted(keyed)
    assert len(set(keyed)) == len(keyed)

    chroma = [(field(v, 33, 32), field(v, 31, 20), field(v, 19, 10)) for v in files["chroma"]]
    assert len(chroma) == len(picture_index) // 2
    keyed = [(picture_index[2 * n], processing_row(2 * n, 2 * y), x // 64, (2 * y + 4) // 4, x, y % 2, cr)
             for n, (cr, y, x) in enumerate(chroma)]
    assert keyed == sorted(keyed)
    assert len(set(keyed)) == len(keyed)


def fabric_values(files, pictures):
    # the pictures follow one another, and consecutive pictures differ in number
    uses = {}
    values = {}
    number = None
    count = 0
    for entry in files["fs"]:
        tag = entry >> 160
        if field(tag, 27, 25) != number:
            number = field(tag, 27, 25)
            uses[number] = uses.get(number, -1) + 1
            count += 1
        assert (uses[number], tag) not in values
        values[(uses[number], tag)] = [field(entry, 10 * i + 9, 10 * i) for i in range(16)]
    assert count == len(pictures)
    return values


def test_fabric_matches_partition_output(case):
    _, files, _, pictures = case
    stripe = files["meta"][1]
    values = fabric_values(files, pictures)
    blocks = sum(6 * (p.height // 4) * 48 * stripe_ctus(p) for p in pictures)
    assert len(values) == len(files["fs"]) == blocks

    generation = {}
    index_generation = []
    for picture in pictures:
        index_generation.append(generation.get(picture.number, 0))
        generation[picture.number] = index_generation[-1] + 1
    picture_of = []
    for index, picture in enumerate(pictures):
        picture_of += [index] * (picture.height * 128 * stripe_ctus(picture))
    for n, value in enumerate(files["luma"]):
        number, y, x, sample = field(value, 36, 34), field(value, 33, 21), field(value, 20, 10), field(value, 9, 0)
        tag = (number << 25) | (stripe << 22) | ((y // 4) << 9) | (x // 4)
        assert values[(index_generation[picture_of[n]], tag)][4 * (y % 4) + x % 4] == sample
    for n, value in enumerate(files["chroma"]):
        number, cr, y, x, sample = (field(value, 35, 33), field(value, 32, 32), field(value, 31, 20),
                                    field(value, 19, 10), field(value, 9, 0))
        tag = (number << 25) | (stripe << 22) | ((1 + cr) << 20) | ((y // 2) << 9) | (x // 8)
        assert values[(index_generation[picture_of[2 * n]], tag)][8 * (y % 2) + x % 8] == sample


@pytest.mark.parametrize("name", REFILTERED)
def test_fabric_values(name):
    _, files, _, pictures = load_case(name)
    values = fabric_values(files, pictures)
    generation = {}
    for picture in pictures:
        s = stripe_ctus(picture)
        g = generation.get(picture.number, 0)
        generation[picture.number] = g + 1
        luma, cb, cr = alf_picture(picture)
        for stripe in range(6):
            for y in range(0, picture.height, 4):
                for x in range(0, 128 * s, 4):
                    tag = (picture.number << 25) | (stripe << 22) | ((y // 4) << 9) | (x // 4)
                    x0 = stripe * 128 * s + x
                    assert values[(g, tag)] == [luma[y + i // 4][x0 + i % 4] for i in range(16)]
            for component, plane in ((1, cb), (2, cr)):
                for yc in range(0, picture.height // 2, 2):
                    for xc in range(0, 64 * s, 8):
                        tag = (picture.number << 25) | (stripe << 22) | (component << 20) | ((yc // 2) << 9) | (xc // 8)
                        x0 = stripe * 64 * s + xc
                        assert values[(g, tag)] == [plane[yc + i // 8][x0 + i % 8] for i in range(16)]
