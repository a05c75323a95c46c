import random

from model.alf import CTB_SIZE, has_virtual_boundary

STRIPES = 6
SET_ABOVE_WORD = 64
CFG_CTU_HEAD = 0x80
VB_HALO_BIT = 1 << 44

KIND_SAMPLE = 0
KIND_PICTURE = 1
KIND_CTU = 2
KIND_SET = 3


# beats

def picture_head(number, ctus_per_stripe, height):
    return (KIND_PICTURE << 46) | ((number & 7) << 43) | (ctus_per_stripe << 39) | (height << 26)


def ctu_head(row, column):
    return (KIND_CTU << 46) | (row << 40) | (column << 36)


def set_beat(index, data):
    return (KIND_SET << 46) | (index << 38) | (data & 0xFFFFFFFF)


def sample_beat(samples, chroma):
    beat = (KIND_SAMPLE << 46) | (int(chroma) << 45)
    for i, value in enumerate(samples):
        beat |= value << (10 * i)
    return beat


def beat_kind(beat):
    return beat >> 46


# geometry

def stripe_ctus(picture):
    return picture.width // (STRIPES * CTB_SIZE)


def ctu_rows(height):
    return -(-height // CTB_SIZE)


def ctu_height(height, row):
    return min(CTB_SIZE, height - row * CTB_SIZE)


def processing_rows(height):
    rows = ctu_rows(height)
    last_height = height - CTB_SIZE * (rows - 1)
    result = []
    for r in range(rows):
        first = 0 if r == 0 else CTB_SIZE * r - 4
        if r == rows - 1 and last_height <= CTB_SIZE - 4:
            last = height - 1
        else:
            last = CTB_SIZE * r + CTB_SIZE - 5
        result.append((first, last))
    if last_height == CTB_SIZE:
        result.append((CTB_SIZE * rows - 4, CTB_SIZE * rows - 1))
    return result


def output_bands(height):
    # band tops of each processing row in output order; the deferred rows of a
    # last CTU row of 128 rows are a last band of each CTU of the row before
    rows = processing_rows(height)
    result = [list(range(first, last + 1, 4)) for first, last in rows]
    if ctu_height(height, ctu_rows(height) - 1) == CTB_SIZE:
        final = result.pop()
        result[-1].extend(final)
    return result


# one CTU on its stream

def ctu_sample_beats(picture, ctus_per_stripe, stripe, row, column):
    # yields (band, chroma, column within the CTU, beat) in stream order
    x0 = (stripe * ctus_per_stripe + column) * CTB_SIZE
    y0 = row * CTB_SIZE
    bands = -(-ctu_height(picture.height, row) // 4)
    for band in range(bands):
        y = y0 + 4 * band
        for m in range(CTB_SIZE // 2):
            for luma_column in (2 * m, 2 * m + 1):
                samples = [picture.luma[y + i][x0 + luma_column] for i in range(4)]
                yield band, False, luma_column, sample_beat(samples, False)
            xc = x0 // 2 + m
            yc = y // 2
            samples = (picture.cb[yc][xc], picture.cb[yc + 1][xc], picture.cr[yc][xc], picture.cr[yc + 1][xc])
            yield band, True, m, sample_beat(samples, True)


def ctu_words(picture, ctus_per_stripe, stripe, row, column):
    # (address, 64-bit word) in the order in which both halves have arrived
    ctb_column = stripe * ctus_per_stripe + column
    words = list(enumerate(picture.sets[row][ctb_column].words()))
    if row > 0:
        above = picture.sets[row - 1][ctb_column].words()
    else:
        # sent and ignored: arbitrary but repeatable content
        filler = random.Random(f"above-{picture.number}-{stripe}-{column}")
        above = [filler.getrandbits(64) for _ in range(len(words))]
    words += [(SET_ABOVE_WORD + w, value) for w, value in enumerate(above)]
    return words


def ctu_packet(picture, ctus_per_stripe, stripe, row, column):
    beats = [ctu_head(row, column)]
    for address, word in ctu_words(picture, ctus_per_stripe, stripe, row, column):
        beats.append(set_beat(2 * address, word))
        beats.append(set_beat(2 * address + 1, word >> 32))
    beats += [beat for _, _, _, beat in ctu_sample_beats(picture, ctus_per_stripe, stripe, row, column)]
    return beats


def ctu_order(picture, ctus_per_stripe):
    for row in range(ctu_rows(picture.height)):
        for column in range(ctus_per_stripe):
            yield row, column


# input stream sao<k>

def stream(pictures, stripe):
    beats = []
    for picture in pictures:
        ctus = stripe_ctus(picture)
        beats.append(picture_head(picture.number, ctus, picture.height))
        for row, column in ctu_order(picture, ctus):
            beats += ctu_packet(picture, ctus, stripe, row, column)
    return beats


# partition links

def pix_beats(pictures, stripe):
    return [beat for beat in stream(pictures, stripe) if beat_kind(beat) == KIND_SAMPLE]


def cfg_head_data(picture, ctus_per_stripe, row, column):
    return ((picture.number & 7) | (ctus_per_stripe << 3) | (picture.height << 7)
            | (row << 20) | (column << 26))


def cfg_writes(pictures, stripe):
    writes = []
    for picture in pictures:
        ctus = stripe_ctus(picture)
        for row, column in ctu_order(picture, ctus):
            writes.append((CFG_CTU_HEAD, cfg_head_data(picture, ctus, row, column)))
            writes += ctu_words(picture, ctus, stripe, row, column)
    return writes


def edge_beats(pictures, source, east_edge):
    # the edge columns of stream source, as the neighbour on that side receives them
    luma_columns = (125, 126, 127) if east_edge else (0, 1, 2)
    chroma_columns = (62, 63) if east_edge else (0, 1)
    beats = []
    for picture in pictures:
        ctus_per_stripe = stripe_ctus(picture)
        column = ctus_per_stripe - 1 if east_edge else 0
        for row in range(ctu_rows(picture.height)):
            vb = has_virtual_boundary(picture.height, row)
            for band, chroma, ctu_column, beat in ctu_sample_beats(picture, ctus_per_stripe, source, row, column):
                if ctu_column not in (chroma_columns if chroma else luma_columns):
                    continue
                if vb and band == CTB_SIZE // 4 - 1:
                    beat |= VB_HALO_BIT
                beats.append(beat)
    return beats


def halo_w_beats(pictures, stripe):
    return [] if stripe == 0 else edge_beats(pictures, stripe - 1, True)


def halo_e_beats(pictures, stripe):
    return [] if stripe == STRIPES - 1 else edge_beats(pictures, stripe + 1, False)


# partition output

def luma_output(pictures, filtered, stripe):
    # (picture number, y, x within the stripe, value) in output order
    result = []
    for picture, (luma, _, _) in zip(pictures, filtered):
        ctus_per_stripe = stripe_ctus(picture)
        x_base = stripe * ctus_per_stripe * CTB_SIZE
        for band_tops in output_bands(picture.height):
            for column in range(ctus_per_stripe):
                for band_top in band_tops:
                    for x in range(column * CTB_SIZE, (column + 1) * CTB_SIZE):
                        for y in range(band_top, band_top + 4):
                            result.append((picture.number & 7, y, x, luma[y][x_base + x]))
    return result


def chroma_output(pictures, filtered, stripe):
    # (picture number, cr, yc, xc within the stripe, value) in output order
    result = []
    for picture, (_, cb, cr) in zip(pictures, filtered):
        ctus_per_stripe = stripe_ctus(picture)
        xc_base = stripe * ctus_per_stripe * CTB_SIZE // 2
        for band_tops in output_bands(picture.height):
            for column in range(ctus_per_stripe):
                for band_top in band_tops:
                    yc = band_top // 2
                    for xc in range(column * CTB_SIZE // 2, (column + 1) * CTB_SIZE // 2):
                        for y, plane, component in ((yc, cb, 0), (yc, cr, 1), (yc + 1, cb, 0), (yc + 1, cr, 1)):
                            result.append((picture.number & 7, component, y, xc, plane[y][xc_base + xc]))
    return result


# fabric output

def fabric_tag(number, stripe, component, block_row, block_column):
    return ((number & 7) << 25) | (stripe << 22) | (component << 20) | (block_row << 9) | block_column


def pack_samples(values):
    data = 0
    for i, value in enumerate(values):
        data |= value << (10 * i)
    return data


def fabric_beats(pictures, filtered):
    beats = []
    for picture, (luma, cb, cr) in zip(pictures, filtered):
        stripe_width = stripe_ctus(picture) * CTB_SIZE
        for stripe in range(STRIPES):
            x_base = stripe * stripe_width
            for block_row in range(picture.height // 4):
                for block_column in range(stripe_width // 4):
                    x = x_base + 4 * block_column
                    values = [luma[4 * block_row + i // 4][x + i % 4] for i in range(16)]
                    beats.append((fabric_tag(picture.number, stripe, 0, block_row, block_column), pack_samples(values)))
            for component, plane in ((1, cb), (2, cr)):
                for block_row in range(picture.height // 4):
                    for block_column in range(stripe_width // 16):
                        xc = x_base // 2 + 8 * block_column
                        values = [plane[2 * block_row + i // 8][xc + i % 8] for i in range(16)]
                        beats.append((fabric_tag(picture.number, stripe, component, block_row, block_column),
                                      pack_samples(values)))
    return beats
