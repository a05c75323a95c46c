from dataclasses import dataclass, field

CTB_SIZE = 128
CHROMA_CTB_SIZE = CTB_SIZE // 2
BIT_DEPTH = 10
SAMPLE_MAX = (1 << BIT_DEPTH) - 1

# AlfClip at a bit depth of 10 (ITU-T H.266, clause 7.4.3.18), not the 181 and 6 of an earlier draft
CLIP_VALUES = (1024, 128, 32, 8)

NUM_CLASSES = 25
LUMA_COEFFS = 12
CHROMA_COEFFS = 6
CC_COEFFS = 7

# taps as (dx, dy) of the first sample of each pair, the second at (-dx, -dy)
LUMA_TAPS = (
    (0, 3),
    (1, 2), (0, 2), (-1, 2),
    (2, 1), (1, 1), (0, 1), (-1, 1), (-2, 1),
    (3, 0), (2, 0), (1, 0),
)
CHROMA_TAPS = (
    (0, 2),
    (1, 1), (0, 1), (-1, 1),
    (2, 0), (1, 0),
)

# cc-alf taps around the collocated luma sample, one sample each
CC_TAPS = (
    (0, -1),
    (-1, 0), (1, 0),
    (-1, 1), (0, 1), (1, 1),
    (0, 2),
)

# coefficient index used at tap j for each transposeIdx (clause 8.8.5.2)
TRANSPOSE_ORDER = (
    (0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11),
    (9, 4, 10, 8, 1, 5, 11, 7, 3, 0, 2, 6),
    (0, 3, 2, 1, 8, 7, 6, 5, 4, 9, 10, 11),
    (9, 8, 10, 4, 3, 7, 11, 5, 1, 0, 2, 6),
)

ACTIVITY_TABLE = (0, 1, 2, 2, 2, 2, 2, 3, 3, 3, 3, 3, 3, 3, 3, 4)
TRANSPOSE_TABLE = (0, 1, 0, 2, 2, 3, 1, 3)

FLAG_NAMES = (
    "luma_on", "cb_on", "cr_on", "cc_cb_on", "cc_cr_on",
    "pad_left", "pad_right", "pad_top", "pad_bottom",
)


def clip3(low, high, value):
    return low if value < low else high if value > high else value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass
class FilterSet:
    luma_coeff: list = field(default_factory=lambda: [[0] * LUMA_COEFFS for _ in range(NUM_CLASSES)])
    luma_clip: list = field(default_factory=lambda: [[0] * LUMA_COEFFS for _ in range(NUM_CLASSES)])
    chroma_coeff: list = field(default_factory=lambda: [[0] * CHROMA_COEFFS for _ in range(2)])
    chroma_clip: list = field(default_factory=lambda: [[0] * CHROMA_COEFFS for _ in range(2)])
    cc_coeff: list = field(default_factory=lambda: [[0] * CC_COEFFS for _ in range(2)])
    luma_on: bool = False
    cb_on: bool = False
    cr_on: bool = False
    cc_cb_on: bool = False
    cc_cr_on: bool = False
    pad_left: bool = False
    pad_right: bool = False
    pad_top: bool = False
    pad_bottom: bool = False

    def chroma_on(self, component):
        return self.cr_on if component else self.cb_on

    def cc_on(self, component):
        return self.cc_cr_on if component else self.cc_cb_on

    def flags_word(self):
        return sum(int(getattr(self, name)) << bit for bit, name in enumerate(FLAG_NAMES))

    def words(self):
        result = []
        for n in range(NUM_CLASSES):
            for half in range(2):
                coeffs = self.luma_coeff[n][6 * half:6 * half + 6]
                clips = self.luma_clip[n][6 * half:6 * half + 6]
                result.append(pack_filter_word(coeffs, clips))
        for component in range(2):
            result.append(pack_filter_word(self.chroma_coeff[component], self.chroma_clip[component]))
        for component in range(2):
            result.append(sum((c & 0xFF) << (8 * i) for i, c in enumerate(self.cc_coeff[component])))
        result.append(self.flags_word())
        return result

    @classmethod
    def from_words(cls, words):
        filter_set = cls()
        for n in range(NUM_CLASSES):
            for half in range(2):
                coeffs, clips = unpack_filter_word(words[2 * n + half])
                filter_set.luma_coeff[n][6 * half:6 * half + 6] = coeffs
                filter_set.luma_clip[n][6 * half:6 * half + 6] = clips
        for component in range(2):
            coeffs, clips = unpack_filter_word(words[50 + component])
            filter_set.chroma_coeff[component] = coeffs
            filter_set.chroma_clip[component] = clips
            filter_set.cc_coeff[component] = [to_signed(words[52 + component] >> (8 * i), 8) for i in range(CC_COEFFS)]
        for bit, name in enumerate(FLAG_NAMES):
            setattr(filter_set, name, bool((words[54] >> bit) & 1))
        return filter_set


def pack_filter_word(coeffs, clips):
    word = 0
    for i, (c, k) in enumerate(zip(coeffs, clips)):
        word |= (c & 0xFF) << (8 * i)
        word |= (k & 3) << (48 + 2 * i)
    return word


def unpack_filter_word(word):
    coeffs = [to_signed(word >> (8 * i), 8) for i in range(6)]
    clips = [(word >> (48 + 2 * i)) & 3 for i in range(6)]
    return coeffs, clips


@dataclass
class Picture:
    width: int
    height: int
    luma: list
    cb: list
    cr: list
    sets: list
    number: int = 0

    @property
    def ctu_rows(self):
        return -(-self.height // CTB_SIZE)

    @property
    def ctu_columns(self):
        return -(-self.width // CTB_SIZE)

    def chroma(self, component):
        return self.cr if component else self.cb


def has_virtual_boundary(height, ctu_row):
    # applyAlfLineBufBoundary: off only in a last CTU row of at most CtbSizeY - 4 rows
    last_row = ctu_row + 1 == -(-height // CTB_SIZE)
    return not (last_row and height - ctu_row * CTB_SIZE <= CTB_SIZE - 4)


@dataclass
class Limits:
    left: int
    right: int
    top: int
    bottom: int


def ctb_limits(picture, ctu_row, ctu_col, scale):
    # pad flags disable filtering across a CTB edge, and samples across it are
    # replaced by the nearest one inside (clause 8.8.5.6), as at the picture edge
    size = CTB_SIZE // scale
    filter_set = picture.sets[ctu_row][ctu_col]
    width = picture.width // scale
    height = picture.height // scale
    x0 = ctu_col * size
    y0 = ctu_row * size
    return Limits(
        left=x0 if filter_set.pad_left else 0,
        right=min(x0 + size, width) - 1 if filter_set.pad_right else width - 1,
        top=y0 if filter_set.pad_top else 0,
        bottom=min(y0 + size, height) - 1 if filter_set.pad_bottom else height - 1,
    )


def vertical_side(limits, y, size, vb):
    # keep every read on the same side of the virtual boundary as row y
    if not vb:
        return limits
    y0 = y - y % size
    boundary = y0 + size - (4 if size == CTB_SIZE else 2)
    if y < boundary:
        return Limits(limits.left, limits.right, limits.top, min(limits.bottom, boundary - 1))
    return Limits(limits.left, limits.right, max(limits.top, boundary), limits.bottom)


def read(plane, limits, x, y):
    return plane[clip3(limits.top, limits.bottom, y)][clip3(limits.left, limits.right, x)]


# clause 8.8.5.3

def block_gradients(picture, x0, y0):
    # (sumV, sumH, sumD0, sumD1, activity scale) of the 4 x 4 block at (x0, y0)
    ctu_row = y0 // CTB_SIZE
    ctu_col = x0 // CTB_SIZE
    row_in_ctb = y0 % CTB_SIZE
    vb = has_virtual_boundary(picture.height, ctu_row)
    limits = vertical_side(ctb_limits(picture, ctu_row, ctu_col, 1), y0, CTB_SIZE, vb)
    plane = picture.luma

    # window rows and activity scale
    # a pad edge only clamps the reads and keeps the full window, as the open decoders do
    if vb and row_in_ctb == CTB_SIZE - 8:
        rows = range(-2, 4)
        scale = 96
    elif vb and row_in_ctb == CTB_SIZE - 4:
        rows = range(0, 6)
        scale = 96
    else:
        rows = range(-2, 6)
        scale = 64

    # laplacians on the subsampled window
    sum_v = sum_h = sum_d0 = sum_d1 = 0
    for j in rows:
        for i in range(-2, 6):
            if (i + j) % 2:
                continue
            x = x0 + i
            y = y0 + j
            centre = read(plane, limits, x, y) << 1
            sum_h += abs(centre - read(plane, limits, x - 1, y) - read(plane, limits, x + 1, y))
            sum_v += abs(centre - read(plane, limits, x, y - 1) - read(plane, limits, x, y + 1))
            sum_d0 += abs(centre - read(plane, limits, x - 1, y - 1) - read(plane, limits, x + 1, y + 1))
            sum_d1 += abs(centre - read(plane, limits, x + 1, y - 1) - read(plane, limits, x - 1, y + 1))
    return sum_v, sum_h, sum_d0, sum_d1, scale


def block_activity(sum_v, sum_h, scale):
    return clip3(0, 15, ((sum_v + sum_h) * scale) >> (BIT_DEPTH + 4))


def classify_block(picture, x0, y0):
    sum_v, sum_h, sum_d0, sum_d1, scale = block_gradients(picture, x0, y0)

    # direction
    if sum_v > sum_h:
        hv1, hv0, dir_hv = sum_v, sum_h, 1
    else:
        hv1, hv0, dir_hv = sum_h, sum_v, 3
    if sum_d0 > sum_d1:
        d1, d0, dir_d = sum_d0, sum_d1, 0
    else:
        d1, d0, dir_d = sum_d1, sum_d0, 2
    if d1 * hv0 > hv1 * d0:
        hvd1, hvd0, dir1, dir2 = d1, d0, dir_d, dir_hv
    else:
        hvd1, hvd0, dir1, dir2 = hv1, hv0, dir_hv, dir_d
    if hvd1 * 2 > 9 * hvd0:
        strength = 2
    elif hvd1 > 2 * hvd0:
        strength = 1
    else:
        strength = 0

    # activity and class
    class_index = ACTIVITY_TABLE[block_activity(sum_v, sum_h, scale)]
    if strength:
        class_index += (((dir1 & 1) << 1) + strength) * 5
    transpose = TRANSPOSE_TABLE[dir1 * 2 + (dir2 >> 1)]
    return class_index, transpose


# clause 8.8.5.2, table 45

def luma_row_offsets(row_in_ctb, vb):
    if vb and row_in_ctb in (CTB_SIZE - 5, CTB_SIZE - 4):
        return (0, 0, 0, 0), 10
    if vb and row_in_ctb in (CTB_SIZE - 6, CTB_SIZE - 3):
        return (0, 1, 1, 1), 7
    if vb and row_in_ctb in (CTB_SIZE - 7, CTB_SIZE - 2):
        return (0, 1, 2, 2), 7
    return (0, 1, 2, 3), 7


def filter_sample(plane, limits, x, y, taps, coeffs, clips, offsets, shift):
    centre = plane[y][x]
    total = 0
    for (dx, dy), coeff, clip_index in zip(taps, coeffs, clips):
        c = CLIP_VALUES[clip_index]
        dy = offsets[dy]
        first = read(plane, limits, x + dx, y + dy) - centre
        second = read(plane, limits, x - dx, y - dy) - centre
        total += coeff * (clip3(-c, c, first) + clip3(-c, c, second))
    return clip3(0, SAMPLE_MAX, centre + ((total + (1 << (shift - 1))) >> shift))


def filter_luma_block(picture, x0, y0, output):
    ctu_row = y0 // CTB_SIZE
    filter_set = picture.sets[ctu_row][x0 // CTB_SIZE]
    vb = has_virtual_boundary(picture.height, ctu_row)
    class_index, transpose = classify_block(picture, x0, y0)
    order = TRANSPOSE_ORDER[transpose]
    coeffs = [filter_set.luma_coeff[class_index][k] for k in order]
    clips = [filter_set.luma_clip[class_index][k] for k in order]
    limits = ctb_limits(picture, ctu_row, x0 // CTB_SIZE, 1)
    for y in range(y0, min(y0 + 4, picture.height)):
        offsets, shift = luma_row_offsets(y % CTB_SIZE, vb)
        for x in range(x0, x0 + 4):
            output[y][x] = filter_sample(picture.luma, limits, x, y, LUMA_TAPS, coeffs, clips, offsets, shift)


# clause 8.8.5.4, table 46

def chroma_row_offsets(row_in_ctb, vb):
    if vb and row_in_ctb in (CHROMA_CTB_SIZE - 3, CHROMA_CTB_SIZE - 2):
        return (0, 0, 0), 10
    if vb and row_in_ctb in (CHROMA_CTB_SIZE - 4, CHROMA_CTB_SIZE - 1):
        return (0, 1, 1), 7
    return (0, 1, 2), 7


def filter_chroma_sample(picture, component, x, y):
    ctu_row = y // CHROMA_CTB_SIZE
    ctu_col = x // CHROMA_CTB_SIZE
    filter_set = picture.sets[ctu_row][ctu_col]
    vb = has_virtual_boundary(picture.height, ctu_row)
    limits = ctb_limits(picture, ctu_row, ctu_col, 2)
    offsets, shift = chroma_row_offsets(y % CHROMA_CTB_SIZE, vb)
    return filter_sample(picture.chroma(component), limits, x, y, CHROMA_TAPS,
                         filter_set.chroma_coeff[component], filter_set.chroma_clip[component], offsets, shift)


# clause 8.8.5.7, table 47

def cc_row_offsets(luma_row_in_ctb, vb):
    if vb and luma_row_in_ctb in (CTB_SIZE - 5, CTB_SIZE - 4):
        return {-1: 0, 0: 0, 1: 0, 2: 0}
    if vb and luma_row_in_ctb in (CTB_SIZE - 6, CTB_SIZE - 3):
        return {-1: -1, 0: 0, 1: 1, 2: 1}
    return {-1: -1, 0: 0, 1: 1, 2: 2}


def cc_alf_offset(picture, component, x, y):
    luma_x = 2 * x
    luma_y = 2 * y
    ctu_row = luma_y // CTB_SIZE
    ctu_col = luma_x // CTB_SIZE
    filter_set = picture.sets[ctu_row][ctu_col]
    vb = has_virtual_boundary(picture.height, ctu_row)
    limits = ctb_limits(picture, ctu_row, ctu_col, 1)
    offsets = cc_row_offsets(luma_y % CTB_SIZE, vb)
    plane = picture.luma
    centre = plane[luma_y][luma_x]
    total = 0
    for (dx, dy), coeff in zip(CC_TAPS, filter_set.cc_coeff[component]):
        total += coeff * (read(plane, limits, luma_x + dx, luma_y + offsets[dy]) - centre)
    half = 1 << (BIT_DEPTH - 1)
    return clip3(-half, half - 1, (total + 64) >> 7)


# whole picture, clause 8.8.5.1

def alf_picture(picture):
    luma = [row[:] for row in picture.luma]
    for ctu_row in range(picture.ctu_rows):
        for ctu_col in range(picture.ctu_columns):
            if not picture.sets[ctu_row][ctu_col].luma_on:
                continue
            for y0 in range(ctu_row * CTB_SIZE, min((ctu_row + 1) * CTB_SIZE, picture.height), 4):
                for x0 in range(ctu_col * CTB_SIZE, min((ctu_col + 1) * CTB_SIZE, picture.width), 4):
                    filter_luma_block(picture, x0, y0, luma)

    chroma = []
    for component in range(2):
        plane = picture.chroma(component)
        output = [row[:] for row in plane]
        for y in range(picture.height // 2):
            for x in range(picture.width // 2):
                filter_set = picture.sets[y // CHROMA_CTB_SIZE][x // CHROMA_CTB_SIZE]
                value = plane[y][x]
                if filter_set.chroma_on(component):
                    value = filter_chroma_sample(picture, component, x, y)
                if filter_set.cc_on(component):
                    value = clip3(0, SAMPLE_MAX, value + cc_alf_offset(picture, component, x, y))
                output[y][x] = value
        chroma.append(output)
    return luma, chroma[0], chroma[1]
