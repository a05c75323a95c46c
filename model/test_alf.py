import random

from model.alf import FLAG_NAMES, FilterSet, Picture, alf_picture, block_gradients, classify_block

WIDTH = 256
HEIGHT = 256


def make_picture(luma_value=0, chroma_value=0, sets=None):
    luma = [[luma_value] * WIDTH for _ in range(HEIGHT)]
    cb = [[chroma_value] * (WIDTH // 2) for _ in range(HEIGHT // 2)]
    cr = [[chroma_value] * (WIDTH // 2) for _ in range(HEIGHT // 2)]
    if sets is None:
        sets = [[FilterSet() for _ in range(2)] for _ in range(2)]
    return Picture(WIDTH, HEIGHT, luma, cb, cr, sets)


def luma_set(coeffs, clip_index=0):
    filter_set = FilterSet(luma_on=True)
    for n in range(25):
        for k, value in coeffs.items():
            filter_set.luma_coeff[n][k] = value
            filter_set.luma_clip[n][k] = clip_index
    return filter_set


def uniform(filter_set):
    return [[filter_set for _ in range(2)] for _ in range(2)]


def row_values(count):
    generator = random.Random(11)
    return [generator.randint(100, 900) for _ in range(count)]


def random_set(generator):
    filter_set = FilterSet()
    filter_set.luma_coeff = [[generator.randint(-128, 127) for _ in range(12)] for _ in range(25)]
    filter_set.luma_clip = [[generator.randint(0, 3) for _ in range(12)] for _ in range(25)]
    filter_set.chroma_coeff = [[generator.randint(-128, 127) for _ in range(6)] for _ in range(2)]
    filter_set.chroma_clip = [[generator.randint(0, 3) for _ in range(6)] for _ in range(2)]
    filter_set.cc_coeff = [[generator.randint(-64, 64) for _ in range(7)] for _ in range(2)]
    for name in FLAG_NAMES:
        setattr(filter_set, name, generator.random() < 0.6)
    return filter_set


def test_set_words_round_trip():
    generator = random.Random(7)
    filter_set = random_set(generator)
    words = filter_set.words()
    assert len(words) == 55
    assert all(0 <= word < 1 << 64 for word in words)
    assert FilterSet.from_words(words) == filter_set


def test_flat_picture_unchanged():
    generator = random.Random(3)
    sets = [[random_set(generator) for _ in range(2)] for _ in range(2)]
    for row in sets:
        for filter_set in row:
            for name in FLAG_NAMES[:5]:
                setattr(filter_set, name, True)
    picture = make_picture(437, 611, sets)
    luma, cb, cr = alf_picture(picture)
    assert all(value == 437 for row in luma for value in row)
    assert all(value == 611 for plane in (cb, cr) for row in plane for value in row)


def test_luma_impulse():
    # c6 and c11 swap under every transpose, so the class does not matter
    picture = make_picture(sets=uniform(luma_set({6: 64, 11: 64})))
    picture.luma[40][64] = 512
    luma, _, _ = alf_picture(picture)
    assert luma[41][64] == 256
    assert luma[39][64] == 256
    assert luma[40][65] == 256
    assert luma[40][63] == 256
    assert luma[42][64] == 0
    assert luma[41][65] == 0
    assert luma[40][64] == 0


def test_luma_impulse_clipped():
    picture = make_picture(sets=uniform(luma_set({6: 64, 11: 64}, clip_index=1)))
    picture.luma[40][64] = 512
    luma, _, _ = alf_picture(picture)
    assert luma[41][64] == 64

    picture = make_picture(sets=uniform(luma_set({6: 64, 11: 64}, clip_index=2)))
    picture.luma[40][64] = 512
    luma, _, _ = alf_picture(picture)
    assert luma[40][64] == 448


def test_luma_virtual_boundary_shift():
    for row, expected in ((122, 256), (123, 32), (124, 32), (125, 256)):
        picture = make_picture(sets=uniform(luma_set({6: 64, 11: 64})))
        picture.luma[row][64] = 512
        luma, _, _ = alf_picture(picture)
        assert luma[row][65] == expected, row

    # the row below the boundary reads up to it, the row above never across it
    picture = make_picture(sets=uniform(luma_set({6: 64, 11: 64})))
    picture.luma[124][64] = 512
    luma, _, _ = alf_picture(picture)
    assert luma[125][64] == 256
    assert luma[123][64] == 0


def test_luma_virtual_boundary_padding():
    # c0 pairs with c9 under every transpose, and c9 is horizontal and sees a flat row
    values = row_values(HEIGHT)
    picture = make_picture(sets=uniform(luma_set({0: 64, 9: 64})))
    picture.luma = [[values[y]] * WIDTH for y in range(HEIGHT)]
    luma, _, _ = alf_picture(picture)
    distance = {117: 3, 118: 3, 119: 3, 120: 3, 121: 2, 122: 1, 123: 0, 124: 0, 125: 1, 126: 2, 127: 3, 128: 3}
    for y, d in distance.items():
        centre = values[y]
        total = 64 * (values[y + d] - centre + values[y - d] - centre)
        expected = min(1023, max(0, centre + ((total + 64) >> 7)))
        assert luma[y][100] == expected, y


def test_luma_last_row_boundary():
    # a last CTU row of 128 rows keeps its virtual boundary, and rows past the picture repeat row 255
    values = row_values(HEIGHT)
    picture = make_picture(sets=uniform(luma_set({0: 64, 9: 64})))
    picture.luma = [[values[y]] * WIDTH for y in range(HEIGHT)]
    luma, _, _ = alf_picture(picture)
    distance = {248: 3, 249: 2, 250: 1, 251: 0, 252: 0, 253: 1, 254: 2, 255: 3}
    for y, d in distance.items():
        centre = values[y]
        total = 64 * (values[min(y + d, HEIGHT - 1)] - centre + values[y - d] - centre)
        assert luma[y][100] == min(1023, max(0, centre + ((total + 64) >> 7))), y


def test_luma_picture_bottom():
    # a last CTU row of 120 rows ends above any virtual boundary, and rows past the picture repeat row 247
    height = 248
    picture = make_picture(sets=uniform(luma_set({0: 64, 9: 64})))
    values = row_values(height)
    picture.height = height
    picture.luma = [[values[y]] * WIDTH for y in range(height)]
    picture.cb = picture.cb[:height // 2]
    picture.cr = picture.cr[:height // 2]
    luma, _, _ = alf_picture(picture)
    for y in (243, 244, 245, 246, 247):
        centre = values[y]
        total = 64 * (values[min(y + 3, height - 1)] - centre + values[y - 3] - centre)
        assert luma[y][100] == min(1023, max(0, centre + ((total + 64) >> 7))), y


def test_pad_left_edge():
    # c9 pairs with c0 under every transpose, and the picture is flat vertically
    for pad, expected in ((False, 500), (True, 0)):
        left = luma_set({0: 64, 9: 64})
        right = luma_set({0: 64, 9: 64})
        left.pad_right = pad
        right.pad_left = pad
        picture = make_picture(sets=[[left, right], [left, right]])
        for row in picture.luma:
            row[:128] = [1000] * 128
        luma, _, _ = alf_picture(picture)
        assert luma[60][128] == expected


def test_classification():
    picture = make_picture()
    picture.luma = [[25 if x % 2 == 0 else 0 for x in range(WIDTH)] for _ in range(HEIGHT)]
    assert classify_block(picture, 64, 40) == (22, 3)
    assert classify_block(picture, 64, 116) == (22, 3)
    assert classify_block(picture, 64, 120) == (23, 3)
    assert classify_block(picture, 64, 124) == (23, 3)
    assert classify_block(picture, 64, 128) == (22, 3)


def test_classification_activity_at_boundary():
    # a checkerboard of 0 and 960: (sumH + sumV) * 3 is 264,960 at rows 120 and 124, past 2^18
    picture = make_picture()
    picture.luma = [[960 if (x + y) % 2 else 0 for x in range(WIDTH)] for y in range(HEIGHT)]
    assert block_gradients(picture, 64, 120)[:2] == (42240, 46080)
    assert block_gradients(picture, 64, 124)[:2] == (42240, 46080)
    assert block_gradients(picture, 64, 116)[:2] == (61440, 61440)
    for y0 in (112, 116, 120, 124, 128):
        assert classify_block(picture, 64, y0) == (4, 3), y0


def test_chroma_virtual_boundary_padding():
    values = row_values(HEIGHT // 2)
    filter_set = FilterSet(cb_on=True)
    filter_set.chroma_coeff[0][0] = 64
    picture = make_picture(sets=uniform(filter_set))
    picture.cb = [[values[y]] * (WIDTH // 2) for y in range(HEIGHT // 2)]
    _, cb, cr = alf_picture(picture)
    distance = {58: 2, 59: 2, 60: 1, 61: 0, 62: 0, 63: 1, 64: 2}
    for y, d in distance.items():
        centre = values[y]
        total = 64 * (values[y + d] - centre + values[y - d] - centre)
        assert cb[y][40] == min(1023, max(0, centre + ((total + 64) >> 7))), y
    assert all(value == 0 for row in cr for value in row)


def test_cc_alf():
    filter_set = FilterSet(cc_cb_on=True)
    filter_set.cc_coeff[0][4] = 32
    picture = make_picture(chroma_value=500, sets=uniform(filter_set))
    picture.luma[41][64] = 512
    _, cb, cr = alf_picture(picture)
    assert cb[20][32] == 628
    assert cb[21][32] == 500
    assert cr[20][32] == 500

    filter_set.cc_coeff[0][4] = 64
    picture.luma[41][64] = 1023
    _, cb, _ = alf_picture(picture)
    assert cb[20][32] == 1011


def test_cc_alf_virtual_boundary():
    filter_set = FilterSet(cc_cb_on=True)
    filter_set.cc_coeff[0][6] = 32
    for luma_row, chroma_row, expected in ((123, 61, 628), (124, 61, 500), (125, 62, 500), (126, 62, 500), (128, 63, 628)):
        picture = make_picture(chroma_value=500, sets=uniform(filter_set))
        picture.luma[luma_row][64] = 512
        _, cb, _ = alf_picture(picture)
        assert cb[chroma_row][32] == expected, (luma_row, chroma_row)
