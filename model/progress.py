import argparse
import bisect
import random
from dataclasses import dataclass, field, replace

from model.alf import CTB_SIZE

STRIPES = 6
BAND_ROWS = 4
BAND_BEATS = 192
COLUMN_BEATS = 139
SET_BEATS = 221
RING_BANDS = 31
VB_BAND = 31

# capacities, specification section Memories
CAPACITY = {
    "luma_ring": 34,
    "chroma_ring": 34,
    "luma_line": 17,
    "chroma_line": 23,
    "left_columns": 3,
    "filter_sets": 2,
    "halo_west": 32,
    "halo_east": 36,
}
WORDS_PER_SLOT = {
    "luma_ring": 43,
    "chroma_ring": 22,
    "luma_line": 43,
    "chroma_line": 22,
    "left_columns": 62,
    "filter_sets": 110,
    "halo_west": 2,
    "halo_east": 7,
}
WORDS = {
    "luma_ring": 1536,
    "chroma_ring": 768,
    "luma_line": 768,
    "chroma_line": 512,
    "left_columns": 256,
    "filter_sets": 256,
    "halo_west": 64,
    "halo_east": 256,
}
SLOT_FREE_DELAY = 16

# beats of a band that carry the edge columns: the west edge ends at beat 5,
# the east edge starts at beat 187, and columns 0 to 7 are in beats 0 to 11
WEST_EDGE_BEATS = 6
EAST_EDGE_BEATS = 5
NEXT_CTU_BEATS = 12

# column beats of a band after the last column of the CTU: columns 128 to 135
EAST_COLUMN_BEATS = 8

# a decoder sees the east decoder's head position two cycles after the east head is taken:
# one cycle for the east head register and one for its own copy of it
EAST_HEAD_DELAY = 2


@dataclass
class Scenario:
    name: str
    ctus_per_stripe: int = 10
    height: int = 4320
    pictures: int = 2
    lanes: int = 1
    # (S, H) of each picture, repeated over the pictures; empty for ctus_per_stripe and height
    geometry: list = field(default_factory=list)
    start_delay: dict = field(default_factory=dict)
    # stream: (index of the CTU in the stream, cycles) stalls the stream ahead of that CTU's head
    stalls: dict = field(default_factory=dict)
    # (stream, index of the CTU in the stream, band or None for its head, cycles): the source
    # holds valid low for that many cycles ahead of the band or head
    holds: list = field(default_factory=list)
    # share of cycles in which a source offers a beat, drawn beat by beat from the seed
    valid: float = 1.0
    seed: int = 1
    # a CTU head waits until the east decoder has taken the head one CTU row up and one column
    # to the right, or a later one
    head_bound: bool = True
    # count the east head once the east partition has it in a filter-set slot instead
    bound_at_slot: bool = False
    capacities: dict = field(default_factory=dict)
    watchdog: int = 5_000_000


class Deadlock(Exception):
    pass


def ctu_rows(height):
    return -(-height // CTB_SIZE)


def bands_in_row(height, row):
    return -(-min(CTB_SIZE, height - row * CTB_SIZE) // BAND_ROWS)


def has_vb(height, row):
    return bands_in_row(height, row) == CTB_SIZE // BAND_ROWS


def last_band(height, row):
    # last processing band of processing row row: band 0 is the deferred band, and a last CTU
    # row of 128 rows ends with a 33rd band for its rows 124 to 127
    if not has_vb(height, row):
        return bands_in_row(height, row)
    return VB_BAND + 1 if row == ctu_rows(height) - 1 else VB_BAND


class Sequence:
    # allocations in a fixed order, each waiting for the release that is capacity allocations older
    def __init__(self, keys, capacity):
        self.index = {key: n for n, key in enumerate(keys)}
        self.capacity = capacity
        self.allocated = [None] * len(keys)
        self.released = [None] * len(keys)

    def free_time(self, key):
        n = self.index[key]
        if n < self.capacity:
            return 0
        return self.released[n - self.capacity]

    def allocate(self, key, time):
        self.allocated[self.index[key]] = time

    def release(self, key, time):
        self.released[self.index[key]] = time

    def peak(self):
        events = []
        for allocated, released in zip(self.allocated, self.released):
            if allocated is None:
                continue
            events.append((allocated, 1))
            if released is not None:
                events.append((released, -1))
        events.sort()
        level = peak = 0
        for _, step in events:
            level += step
            peak = max(peak, level)
        return peak


class Model:
    def __init__(self, scenario):
        self.scenario = scenario
        pattern = scenario.geometry or [(scenario.ctus_per_stripe, scenario.height)]
        self.geometry = [tuple(pattern[picture % len(pattern)]) for picture in range(scenario.pictures)]
        self.beat_cycles = 4 // scenario.lanes
        if not 0.5 <= scenario.valid <= 1.0:
            raise ValueError("valid share below 0.5 is not modelled")

        self.holds = {}
        for stream, (ctu, cycles) in scenario.stalls.items():
            self.holds[(stream, ctu, None)] = self.holds.get((stream, ctu, None), 0) + cycles
        for stream, ctu, band, cycles in scenario.holds:
            self.holds[(stream, ctu, band)] = self.holds.get((stream, ctu, band), 0) + cycles
        self.random = [random.Random(scenario.seed * STRIPES + stripe) for stripe in range(STRIPES)]
        self.idle = [dict() for _ in range(STRIPES)]
        self.idle_tables = {}

        self.band_in = [dict() for _ in range(STRIPES)]
        self.config_end = [dict() for _ in range(STRIPES)]
        self.band_out = [dict() for _ in range(STRIPES)]
        self.stream_plan = [self.make_stream_plan() for _ in range(STRIPES)]
        self.partition_plan = [self.make_partition_plan() for _ in range(STRIPES)]
        self.stream_next = [0] * STRIPES
        self.stream_time = [scenario.start_delay.get(k, 0) for k in range(STRIPES)]
        self.partition_next = [0] * STRIPES
        self.partition_time = [0] * STRIPES
        self.ctu_count = [0] * STRIPES
        self.head_taken = [dict() for _ in range(STRIPES)]
        self.head_slotted = [dict() for _ in range(STRIPES)]
        self.make_resources()

    # plans

    def make_stream_plan(self):
        plan = []
        for picture, (ctus, height) in enumerate(self.geometry):
            plan.append(("picture", picture))
            for row in range(ctu_rows(height)):
                for column in range(ctus):
                    plan.append(("ctu", picture, row, column))
                    for band in range(bands_in_row(height, row)):
                        plan.append(("band", picture, row, column, band))
        return plan

    def make_partition_plan(self):
        plan = []
        for picture, (ctus, height) in enumerate(self.geometry):
            for row in range(ctu_rows(height)):
                first = 0 if row else 1
                for column in range(ctus):
                    for band in range(first, last_band(height, row) + 1):
                        plan.append((picture, row, column, band))
        return plan

    def make_resources(self):
        ring_keys = []
        line_keys = []
        left_keys = []
        set_keys = []
        halo_keys = []
        for picture, (ctus, height) in enumerate(self.geometry):
            for row in range(ctu_rows(height)):
                halo_keys += [(picture, row, band) for band in range(bands_in_row(height, row))]
                for column in range(ctus):
                    set_keys.append((picture, row, column))
                    if column < ctus - 1:
                        left_keys.append((picture, row, column))
                    for band in range(bands_in_row(height, row)):
                        if band == VB_BAND:
                            line_keys.append((picture, row, column))
                        else:
                            ring_keys.append((picture, row, column, band))
        capacity = dict(CAPACITY, **self.scenario.capacities)
        self.resources = []
        self.halo_rings = []
        for stripe in range(STRIPES):
            resources = {
                "luma_ring": Sequence(ring_keys, capacity["luma_ring"]),
                "chroma_ring": Sequence(ring_keys, capacity["chroma_ring"]),
                "luma_line": Sequence(line_keys, capacity["luma_line"]),
                "chroma_line": Sequence(line_keys, capacity["chroma_line"]),
                "left_columns": Sequence(left_keys, capacity["left_columns"]),
                "filter_sets": Sequence(set_keys, capacity["filter_sets"]),
            }
            self.resources.append(resources)

            # a ring of bands for each link, filled in stream order
            self.halo_rings.append({
                "west": Sequence(halo_keys, capacity["halo_west"]) if stripe > 0 else None,
                "east": Sequence(halo_keys, capacity["halo_east"]) if stripe < STRIPES - 1 else None,
            })

    # input streams

    def halo_target(self, stripe, link, picture, row, band):
        # the ring entry that the edge beats of this band go to
        return self.halo_rings[stripe][link], (picture, row, band)

    def admit(self, target, time):
        sequence, key = target
        if sequence.allocated[sequence.index[key]] is None:
            sequence.allocate(key, time)

    def idle_cycles(self, stripe, beats):
        # cycles with valid low among the beats of one plan item, drawn once for the item
        if self.scenario.valid >= 1.0:
            return 0
        index = self.stream_next[stripe]
        if index not in self.idle[stripe]:
            table = self.idle_tables.get(beats) or self.make_idle_table(beats)
            self.idle[stripe][index] = bisect.bisect_right(table, self.random[stripe].random())
        return self.idle[stripe][index]

    def make_idle_table(self, beats):
        # negative binomial: idle cycles of a source with the valid share before its beats are out
        share = self.scenario.valid
        table = []
        term = share ** beats
        total = 0.0
        idle = 0
        while total < 1.0 - 1e-12:
            total += term
            table.append(total)
            term *= (1.0 - share) * (beats + idle) / (idle + 1)
            idle += 1
        self.idle_tables[beats] = table
        return table

    def east_head_needed(self, picture, row, column):
        # the east head one CTU row up and one column to the right; rows run on across pictures,
        # and the start of the stream stands for the end of the row above the first
        if row > 0:
            above = (picture, row - 1)
        elif picture > 0:
            above = (picture - 1, ctu_rows(self.geometry[picture - 1][1]) - 1)
        else:
            return None
        if column + 1 < self.geometry[above[0]][0]:
            return above + (column + 1,)
        return (picture, row, 0)

    def step_stream(self, stripe):
        plan = self.stream_plan[stripe]
        advanced = False
        while self.stream_next[stripe] < len(plan):
            item = plan[self.stream_next[stripe]]
            time = self.stream_time[stripe]
            resources = self.resources[stripe]

            if item[0] == "picture":
                time += 1 + self.idle_cycles(stripe, 1)

            elif item[0] == "ctu":
                _, picture, row, column = item
                key = (picture, row, column)
                head = time + self.holds.get((stripe, self.ctu_count[stripe], None), 0)

                # the decoder takes the head into its configuration register without a free slot
                if self.scenario.head_bound and stripe < STRIPES - 1:
                    needed = self.east_head_needed(picture, row, column)
                    if needed:
                        east = self.head_slotted if self.scenario.bound_at_slot else self.head_taken
                        seen = east[stripe + 1].get(needed)
                        if seen is None:
                            return advanced, ("east head", needed)
                        head = max(head, seen + EAST_HEAD_DELAY)
                self.head_taken[stripe][key] = head

                free = resources["filter_sets"].free_time(key)
                if free is None:
                    return advanced, ("filter set slot", key)
                time = max(head, free)
                resources["filter_sets"].allocate(key, time)
                self.head_slotted[stripe][key] = time
                time += SET_BEATS + self.idle_cycles(stripe, SET_BEATS)
                self.config_end[stripe][key] = time
                self.ctu_count[stripe] += 1

            else:
                _, picture, row, column, band = item
                ctus = self.geometry[picture][0]
                waits = [time + self.holds.get((stripe, self.ctu_count[stripe] - 1, band), 0)]
                if band == VB_BAND:
                    slots = ("luma_line", "chroma_line")
                    slot_key = (picture, row, column)
                else:
                    slots = ("luma_ring", "chroma_ring")
                    slot_key = (picture, row, column, band)
                for name in slots:
                    waits.append(resources[name].free_time(slot_key))
                if band == 0 and column < ctus - 1:
                    waits.append(resources["left_columns"].free_time((picture, row, column)))
                west_target = east_target = None
                east_gate = 0
                if column == 0 and stripe > 0:
                    west_target = self.halo_target(stripe - 1, "east", picture, row, band)
                    waits.append(west_target[0].free_time(west_target[1]))
                if column == ctus - 1 and stripe < STRIPES - 1:
                    east_target = self.halo_target(stripe + 1, "west", picture, row, band)
                    east_gate = east_target[0].free_time(east_target[1])
                if None in waits or east_gate is None:
                    return advanced, ("band slot or halo", item)
                start = max(waits)
                for name in slots:
                    resources[name].allocate(slot_key, start)
                if band == 0 and column < ctus - 1:
                    resources["left_columns"].allocate((picture, row, column), start)
                time = max(start + BAND_BEATS + self.idle_cycles(stripe, BAND_BEATS), east_gate + EAST_EDGE_BEATS)
                if west_target:
                    self.admit(west_target, start)
                if east_target:
                    self.admit(east_target, time - EAST_EDGE_BEATS)
                self.band_in[stripe][(picture, row, column, band)] = (start, time)

            self.stream_time[stripe] = time
            self.stream_next[stripe] += 1
            advanced = True
        return advanced, None

    # partitions

    def rows_read(self, height, row, band):
        # (CTU row, input band) pairs read by processing band band of processing row row
        if band == 0:
            return [(row - 1, VB_BAND), (row, 0)]
        if band > VB_BAND:
            return [(row, VB_BAND)]
        needed = [(row, band - 1)]
        if band >= 2:
            needed.append((row, band - 2))
        elif row >= 1:
            needed.append((row - 1, VB_BAND))
        if band < min(last_band(height, row), VB_BAND):
            needed.append((row, band))
        return needed

    def step_partition(self, stripe):
        plan = self.partition_plan[stripe]
        advanced = False
        while self.partition_next[stripe] < len(plan):
            picture, row, column, band = plan[self.partition_next[stripe]]
            ctus, height = self.geometry[picture]
            own = self.band_in[stripe]
            waits = [self.partition_time[stripe], self.config_end[stripe].get((picture, row, column))]
            late = [0]
            for needed_row, needed_band in self.rows_read(height, row, band):
                key = (picture, needed_row, column, needed_band)
                waits.append(own[key][1] if key in own else None)
                if column == 0 and stripe > 0:
                    west = self.band_in[stripe - 1].get((picture, needed_row, ctus - 1, needed_band))
                    waits.append(west[1] if west else None)
                if column < ctus - 1:
                    following = own.get((picture, needed_row, column + 1, needed_band))
                    late.append(following[0] + NEXT_CTU_BEATS if following else None)
                elif stripe < STRIPES - 1:
                    east = self.band_in[stripe + 1].get((picture, needed_row, 0, needed_band))
                    late.append(east[0] + WEST_EDGE_BEATS if east else None)
            if None in waits or None in late:
                return advanced, ("input band", (picture, row, column, band))

            start = max(waits)
            end = max(start + COLUMN_BEATS * self.beat_cycles, max(late) + EAST_COLUMN_BEATS * self.beat_cycles)
            self.band_out[stripe][(picture, row, column, band)] = (start, end)
            self.partition_time[stripe] = end
            self.release(stripe, picture, row, column, band, start, end)
            self.partition_next[stripe] += 1
            advanced = True
        return advanced, None

    def release(self, stripe, picture, row, column, band, start, end):
        resources = self.resources[stripe]
        ctus, height = self.geometry[picture]
        last = last_band(height, row)
        ring_last = min(last, VB_BAND)

        # ring slots whose last reader is this band
        if 2 <= band <= ring_last:
            for input_band in ([band - 2] if band < ring_last else range(band - 2, min(band, RING_BANDS))):
                for name in ("luma_ring", "chroma_ring"):
                    resources[name].release((picture, row, column, input_band), end)

        # line slots, read last by band 1 of the following CTU, or by the 33rd band of the last
        # CTU row of the picture
        owners = ((column - 1,) if column > 0 else ()) + ((column,) if column == ctus - 1 else ())
        line_row = row - 1 if band == 1 and row >= 1 else row if band > VB_BAND else None
        if line_row is not None:
            for owner in owners:
                for name in ("luma_line", "chroma_line"):
                    resources[name].release((picture, line_row, owner), end)

        if band == last:
            if column > 0:
                resources["left_columns"].release((picture, row, column - 1), end)
            resources["filter_sets"].release((picture, row, column), end + SLOT_FREE_DELAY)

        # halo bands whose last reader this band is; the partition releases them when the
        # band ends, though it reads the west columns at its start
        links = []
        if column == 0 and stripe > 0:
            links.append(self.halo_rings[stripe]["west"])
        if column == ctus - 1 and stripe < STRIPES - 1:
            links.append(self.halo_rings[stripe]["east"])
        done = []
        if 2 <= band <= ring_last:
            done = [(picture, row, band - 2)] + ([(picture, row, band - 1)] if band == ring_last else [])
        if band == 1 and row >= 1:
            done.append((picture, row - 1, VB_BAND))
        if band > VB_BAND:
            done.append((picture, row, VB_BAND))
        for ring in links:
            for key in done:
                ring.release(key, end)

    # run

    def run(self):
        while True:
            progress = False
            waiting = {}
            for stripe in range(STRIPES):
                advanced, reason = self.step_stream(stripe)
                progress |= advanced
                if reason:
                    waiting[f"stream {stripe}"] = reason
                advanced, reason = self.step_partition(stripe)
                progress |= advanced
                if reason:
                    waiting[f"partition {stripe}"] = reason
            if not waiting:
                break
            if not progress:
                raise Deadlock("; ".join(f"{agent} waits for {what} {key}" for agent, (what, key) in waiting.items()))
        self.check_watchdog()
        return self.results()

    def check_watchdog(self):
        for stripe in range(STRIPES):
            ends = sorted(end for _, end in self.band_out[stripe].values())
            gaps = [later - earlier for earlier, later in zip(ends, ends[1:])]
            if gaps and max(gaps) > self.scenario.watchdog:
                raise Deadlock(f"partition {stripe} made no output for {max(gaps)} cycles")

    # figures

    def results(self):
        luma_per_band = CTB_SIZE * BAND_ROWS
        rates = []
        for stripe in range(STRIPES):
            ends = sorted(end for _, end in self.band_out[stripe].values())
            first = len(ends) // 4
            last = 3 * len(ends) // 4
            rates.append(1000.0 * luma_per_band * (last - first) / (ends[last] - ends[first]))

        completions = []
        for stripe in range(STRIPES):
            ctu_ends = sorted(end for (picture, row, column, band), (_, end) in self.band_out[stripe].items()
                              if band == last_band(self.geometry[picture][1], row))
            completions.append(ctu_ends)
        drift_west = [0] * STRIPES
        drift_first = [0] * STRIPES
        for stripe in range(1, STRIPES):
            for n, time in enumerate(completions[stripe]):
                drift_west[stripe] = max(drift_west[stripe], bisect.bisect_right(completions[stripe - 1], time) - n - 1)
                drift_first[stripe] = max(drift_first[stripe], bisect.bisect_right(completions[0], time) - n - 1)

        peaks = {}
        for name in self.resources[0]:
            peaks[name] = max(self.resources[stripe][name].peak() for stripe in range(STRIPES))
        for link in ("west", "east"):
            peaks[f"halo_{link}"] = max(self.halo_rings[stripe][link].peak() for stripe in range(STRIPES)
                                        if self.halo_rings[stripe][link])
        finish = max(end for stripe in range(STRIPES) for _, end in self.band_out[stripe].values())

        # heads taken ahead of the oldest CTU that the partition has not completed
        head_lead = 0
        for stripe in range(STRIPES):
            for n, time in enumerate(sorted(self.head_taken[stripe].values())):
                head_lead = max(head_lead, n - bisect.bisect_right(completions[stripe], time))

        # CTU rows begun by neighbouring decoders, as the decoders count them
        rows_begun = [sorted(time for (_, _, column), time in self.head_taken[stripe].items() if column == 0)
                      for stripe in range(STRIPES)]
        row_lead_west = max(lead(rows_begun[stripe], rows_begun[stripe + 1]) for stripe in range(STRIPES - 1))
        row_lead_east = max(lead(rows_begun[stripe + 1], rows_begun[stripe]) for stripe in range(STRIPES - 1))

        return {
            "rates": rates,
            "drift_west": drift_west,
            "drift_first": drift_first,
            "lead_east": [lead(completions[stripe], completions[stripe + 1]) for stripe in range(STRIPES - 1)],
            "lead_first_last": lead(completions[0], completions[STRIPES - 1]),
            "open_pictures": self.open_pictures(),
            "head_lead": head_lead,
            "row_lead_west": row_lead_west,
            "row_lead_east": row_lead_east,
            "peaks": peaks,
            "finish": finish,
        }

    def open_pictures(self):
        # a picture is open from the start of its first band to the end of its last, in any stripe
        first = {}
        last = {}
        for stripe in range(STRIPES):
            for (picture, _, _, _), (start, end) in self.band_out[stripe].items():
                first[picture] = min(first.get(picture, start), start)
                last[picture] = max(last.get(picture, end), end)
        events = sorted([(time, 1) for time in first.values()] + [(time, -1) for time in last.values()])
        level = peak = 0
        for _, step in events:
            level += step
            peak = max(peak, level)
        return peak


def lead(ahead, behind):
    # most events of one sorted list of times beyond those of another at any time
    return max((n + 1 - bisect.bisect_right(behind, time) for n, time in enumerate(ahead)), default=0)


def scenarios():
    ctu_cycles = COLUMN_BEATS * 4 * CTB_SIZE // BAND_ROWS
    return [
        Scenario("8k"),
        Scenario("8k_two_lanes", lanes=2),
        Scenario("8k_stream2_late", start_delay={2: 20 * ctu_cycles}),
        Scenario("8k_stream3_stalled", stalls={3: (150, 2_000_000)}),
        Scenario("two_ctus", ctus_per_stripe=2, height=64),
        Scenario("two_ctus_tall", ctus_per_stripe=2, height=1080),

        # the head bound: one-row pictures with a stream held from reset or within a picture,
        # random valid, and pictures of changing geometry with partial last CTU rows
        Scenario("one_row_s2_stream5_held", ctus_per_stripe=2, height=8, pictures=40, head_bound=True,
                 holds=[(5, 0, None, 400_000)]),
        Scenario("one_row_s10_stream5_held", ctus_per_stripe=10, height=128, pictures=24, head_bound=True,
                 holds=[(5, 0, None, 2_000_000)]),
        Scenario("one_row_s2_stream3_held", ctus_per_stripe=2, height=8, pictures=40, head_bound=True,
                 holds=[(3, 21, 1, 400_000)]),
        Scenario("one_row_s10_stream3_held", ctus_per_stripe=10, height=128, pictures=24, head_bound=True,
                 holds=[(3, 45, 12, 2_000_000)]),
        Scenario("8k_random_valid", valid=0.95, head_bound=True),
        Scenario("mixed_geometry", pictures=9, geometry=[(2, 8), (10, 136), (2, 4320)], head_bound=True,
                 holds=[(4, 30, None, 1_000_000)]),
        Scenario("short_last_rows", pictures=6, geometry=[(10, 200), (10, 256), (6, 136)], head_bound=True),
    ]


def report(name, result, scenario):
    lines = [f"scenario {name}, {scenario.lanes} lane{'s' if scenario.lanes > 1 else ''}, "
             f"head bound {'on' if scenario.head_bound else 'off'}"]
    lines.append("  luma per 1000 cycles: " + " ".join(f"{rate:.1f}" for rate in result["rates"]))
    lines.append("  drift behind stripe 0 (CTUs): " + " ".join(str(d) for d in result["drift_first"]))
    lines.append("  drift behind west neighbour (CTUs): " + " ".join(str(d) for d in result["drift_west"]))
    lines.append("  most CTUs ahead of east neighbour: " + " ".join(str(d) for d in result["lead_east"])
                 + f", stripe 0 ahead of stripe 5: {result['lead_first_last']}")
    lines.append(f"  most pictures open: {result['open_pictures']}")
    lines.append(f"  most heads taken ahead of the oldest CTU in work: {result['head_lead']}")
    lines.append(f"  most CTU rows begun ahead of a neighbour's decoder: west {result['row_lead_west']}, "
                 f"east {result['row_lead_east']}")
    for name_, peak in result["peaks"].items():
        lines.append(f"  peak {name_}: {peak} of {CAPACITY[name_]} slots, "
                     f"{peak * WORDS_PER_SLOT[name_]} of {WORDS[name_]} words")
    lines.append(f"  last band ends at cycle {result['finish']}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model.progress")
    parser.add_argument("--scenario", action="append", help="run only this scenario")
    parser.add_argument("--head-bound", choices=("scenario", "on", "off", "both"), default="scenario",
                        help="wait of each CTU head for the east stream's head (default: as the scenario sets it)")
    arguments = parser.parse_args()
    deadlocks = 0
    for scenario in scenarios():
        if arguments.scenario and scenario.name not in arguments.scenario:
            continue
        if arguments.head_bound == "scenario":
            runs = [scenario]
        else:
            bounds = {"on": [True], "off": [False], "both": [False, True]}[arguments.head_bound]
            runs = [replace(scenario, head_bound=bound) for bound in bounds]
        for run in runs:
            try:
                result = Model(run).run()
            except Deadlock as error:
                print(f"scenario {run.name}, head bound {'on' if run.head_bound else 'off'}: deadlock, {error}")
                deadlocks += 1
                continue
            print(report(run.name, result, run))
    if deadlocks:
        raise SystemExit(1)


if __name__ == "__main__":
    main()
