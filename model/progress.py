import argparse
import bisect
from dataclasses import dataclass, field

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


@dataclass
class Scenario:
    name: str
    ctus_per_stripe: int = 10
    height: int = 4320
    pictures: int = 2
    lanes: int = 1
    start_delay: dict = field(default_factory=dict)
    # stream: (index of the CTU in the stream, cycles) stalls the stream ahead of that CTU's head
    stalls: dict = field(default_factory=dict)
    capacities: dict = field(default_factory=dict)
    watchdog: int = 5_000_000


class Deadlock(Exception):
    pass


def bands_in_row(height, row):
    return -(-min(CTB_SIZE, height - row * CTB_SIZE) // BAND_ROWS)


def has_vb(height, row):
    return bands_in_row(height, row) == CTB_SIZE // BAND_ROWS


def last_band(height, row):
    # last processing band of processing row row: band 0 is the deferred band
    return VB_BAND if has_vb(height, row) else bands_in_row(height, row)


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
        self.ctus = scenario.ctus_per_stripe
        self.height = scenario.height
        self.rows = -(-self.height // CTB_SIZE)
        if bands_in_row(self.height, self.rows - 1) == CTB_SIZE // BAND_ROWS:
            raise ValueError("a last CTU row of 128 rows needs a set for processing row R, which is not modelled")
        self.beat_cycles = 4 // scenario.lanes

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
        self.make_resources()

    # plans

    def make_stream_plan(self):
        plan = []
        for picture in range(self.scenario.pictures):
            plan.append(("picture", picture))
            for row in range(self.rows):
                for column in range(self.ctus):
                    plan.append(("ctu", picture, row, column))
                    for band in range(bands_in_row(self.height, row)):
                        plan.append(("band", picture, row, column, band))
        return plan

    def make_partition_plan(self):
        plan = []
        for picture in range(self.scenario.pictures):
            for row in range(self.rows):
                first = 0 if row else 1
                for column in range(self.ctus):
                    for band in range(first, last_band(self.height, row) + 1):
                        plan.append((picture, row, column, band))
        return plan

    def make_resources(self):
        ring_keys = []
        line_keys = []
        left_keys = []
        set_keys = []
        for picture in range(self.scenario.pictures):
            for row in range(self.rows):
                for column in range(self.ctus):
                    set_keys.append((picture, row, column))
                    if column < self.ctus - 1:
                        left_keys.append((picture, row, column))
                    for band in range(bands_in_row(self.height, row)):
                        if band == VB_BAND:
                            line_keys.append((picture, row, column))
                        else:
                            ring_keys.append((picture, row, column, band))
        halo_keys = [(picture, row, band) for picture in range(self.scenario.pictures) for row in range(self.rows)
                     for band in range(bands_in_row(self.height, row))]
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

    def step_stream(self, stripe):
        plan = self.stream_plan[stripe]
        advanced = False
        while self.stream_next[stripe] < len(plan):
            item = plan[self.stream_next[stripe]]
            time = self.stream_time[stripe]
            resources = self.resources[stripe]

            if item[0] == "picture":
                time += 1

            elif item[0] == "ctu":
                _, picture, row, column = item
                stall = self.scenario.stalls.get(stripe)
                if stall and stall[0] == self.ctu_count[stripe]:
                    time += stall[1]
                key = (picture, row, column)
                free = resources["filter_sets"].free_time(key)
                if free is None:
                    return advanced, ("filter set slot", key)
                time = max(time, free)
                resources["filter_sets"].allocate(key, time)
                time += SET_BEATS
                self.config_end[stripe][key] = time
                self.ctu_count[stripe] += 1

            else:
                _, picture, row, column, band = item
                waits = [time]
                if band == VB_BAND:
                    slots = ("luma_line", "chroma_line")
                    slot_key = (picture, row, column)
                else:
                    slots = ("luma_ring", "chroma_ring")
                    slot_key = (picture, row, column, band)
                for name in slots:
                    waits.append(resources[name].free_time(slot_key))
                if band == 0 and column < self.ctus - 1:
                    waits.append(resources["left_columns"].free_time((picture, row, column)))
                west_target = east_target = None
                east_gate = 0
                if column == 0 and stripe > 0:
                    west_target = self.halo_target(stripe - 1, "east", picture, row, band)
                    waits.append(west_target[0].free_time(west_target[1]))
                if column == self.ctus - 1 and stripe < STRIPES - 1:
                    east_target = self.halo_target(stripe + 1, "west", picture, row, band)
                    east_gate = east_target[0].free_time(east_target[1])
                if None in waits or east_gate is None:
                    return advanced, ("band slot or halo", item)
                start = max(waits)
                for name in slots:
                    resources[name].allocate(slot_key, start)
                if band == 0 and column < self.ctus - 1:
                    resources["left_columns"].allocate((picture, row, column), start)
                time = max(start + BAND_BEATS, east_gate + EAST_EDGE_BEATS)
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

    def rows_read(self, row, band):
        # (CTU row, input band) pairs read by processing band band of processing row row
        if band == 0:
            return [(row - 1, VB_BAND), (row, 0)]
        needed = [(row, band - 1)]
        if band >= 2:
            needed.append((row, band - 2))
        elif row >= 1:
            needed.append((row - 1, VB_BAND))
        if band < last_band(self.height, row):
            needed.append((row, band))
        return needed

    def step_partition(self, stripe):
        plan = self.partition_plan[stripe]
        advanced = False
        while self.partition_next[stripe] < len(plan):
            picture, row, column, band = plan[self.partition_next[stripe]]
            own = self.band_in[stripe]
            waits = [self.partition_time[stripe], self.config_end[stripe].get((picture, row, column))]
            late = [0]
            for needed_row, needed_band in self.rows_read(row, band):
                key = (picture, needed_row, column, needed_band)
                waits.append(own[key][1] if key in own else None)
                if column == 0 and stripe > 0:
                    west = self.band_in[stripe - 1].get((picture, needed_row, self.ctus - 1, needed_band))
                    waits.append(west[1] if west else None)
                if column < self.ctus - 1:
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
        last = last_band(self.height, row)

        # ring slots whose last reader is this band
        if band >= 2:
            for input_band in ([band - 2] if band < last else range(band - 2, min(band, RING_BANDS))):
                for name in ("luma_ring", "chroma_ring"):
                    resources[name].release((picture, row, column, input_band), end)

        # line slots of the row above, read last by band 1 of the following CTU
        if band == 1 and row >= 1:
            for owner in ((column - 1,) if column > 0 else ()) + ((column,) if column == self.ctus - 1 else ()):
                for name in ("luma_line", "chroma_line"):
                    resources[name].release((picture, row - 1, owner), end)

        if band == last:
            if column > 0:
                resources["left_columns"].release((picture, row, column - 1), end)
            resources["filter_sets"].release((picture, row, column), end + SLOT_FREE_DELAY)

        # halo bands whose last reader this band is; the partition releases them when the
        # band ends, though it reads the west columns at its start
        links = []
        if column == 0 and stripe > 0:
            links.append(self.halo_rings[stripe]["west"])
        if column == self.ctus - 1 and stripe < STRIPES - 1:
            links.append(self.halo_rings[stripe]["east"])
        done = []
        if band >= 2:
            done = [(picture, row, band - 2)] + ([(picture, row, band - 1)] if band == last else [])
        if band == 1 and row >= 1:
            done.append((picture, row - 1, VB_BAND))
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
                              if band == last_band(self.height, row))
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
        return {
            "rates": rates,
            "drift_west": drift_west,
            "drift_first": drift_first,
            "peaks": peaks,
            "finish": finish,
        }


def scenarios():
    ctu_cycles = COLUMN_BEATS * 4 * CTB_SIZE // BAND_ROWS
    return [
        Scenario("8k"),
        Scenario("8k_two_lanes", lanes=2),
        Scenario("8k_stream2_late", start_delay={2: 20 * ctu_cycles}),
        Scenario("8k_stream3_stalled", stalls={3: (150, 2_000_000)}),
        Scenario("two_ctus", ctus_per_stripe=2, height=64),
        Scenario("two_ctus_tall", ctus_per_stripe=2, height=1080),
    ]


def report(name, result, lanes):
    lines = [f"scenario {name}, {lanes} lane{'s' if lanes > 1 else ''}"]
    lines.append("  luma per 1000 cycles: " + " ".join(f"{rate:.1f}" for rate in result["rates"]))
    lines.append("  drift behind stripe 0 (CTUs): " + " ".join(str(d) for d in result["drift_first"]))
    lines.append("  drift behind west neighbour (CTUs): " + " ".join(str(d) for d in result["drift_west"]))
    for name_, peak in result["peaks"].items():
        lines.append(f"  peak {name_}: {peak} of {CAPACITY[name_]} slots, "
                     f"{peak * WORDS_PER_SLOT[name_]} of {WORDS[name_]} words")
    lines.append(f"  last band ends at cycle {result['finish']}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model.progress")
    parser.add_argument("--scenario", action="append", help="run only this scenario")
    arguments = parser.parse_args()
    for scenario in scenarios():
        if arguments.scenario and scenario.name not in arguments.scenario:
            continue
        result = Model(scenario).run()
        print(report(scenario.name, result, scenario.lanes))


if __name__ == "__main__":
    main()
