#!/usr/bin/env python3
# ============================================================================
# zaratite_model.py  Bit-exact reference model of Zaratite-SVT
# ============================================================================

import argparse
import collections
import os
import sys

# ----------------------------------------------------------------------------
# Sizes and limits
# ----------------------------------------------------------------------------
LAYERS               = 5
SILICON_LAYERS       = 4
SEED_LAYER           = 4
SUPERSTRIPS          = 32
SLOTS                = 8
TABLE_ENTRIES        = 512
STEPS                = 7
OFFSET_OPERAND       = 1024
ROUNDING_BIAS        = 2048
RESULT_SHIFT         = 12
RESULT_MIN           = -8192
RESULT_MAX           = 8191
CHI_SQUARE_MAX       = 65535
DROPPED_HITS_MAX     = 65535
DEFAULT_WINDOW_DEPTH = 8
MIN_WINDOW_DEPTH     = 4
MAX_WINDOW_DEPTH     = 16

HIT_END_BIT      = 22
HIT_PARITY_BIT   = 21
ROAD_END_BIT     = 9
TRACK_PARITY_BIT = 58
TRACK_END_BIT    = 59


# ----------------------------------------------------------------------------
# Bit fields
# ----------------------------------------------------------------------------
def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


# ----------------------------------------------------------------------------
# Word formats
# ----------------------------------------------------------------------------
def hit_fields(word):
    end_of_event = (word >> HIT_END_BIT) & 1
    parity = (word >> HIT_PARITY_BIT) & 1
    superstrip = (word >> 16) & 0x1f
    hit = word & 0xffff
    return end_of_event, parity, superstrip, hit


def road_fields(word):
    return (word >> ROAD_END_BIT) & 1, word & 0x1ff


def map_fields(word):
    enable = (word >> 31) & 1
    constant_set = (word >> 25) & 0x3f
    superstrips = tuple((word >> (5 * layer)) & 0x1f for layer in range(LAYERS))
    return enable, constant_set, superstrips


def store_address(parity, superstrip, slot):
    return (parity << 8) | (superstrip << 3) | slot


def constant_address(constant_set, step):
    return (constant_set << 3) | step


def lane_constant(word, lane):
    return signed(word >> (16 * lane), 16)


def pack_track(d0, phi, curvature, chi_square, parity):
    return ((d0 & 0x3fff)
            | (phi & 0x3fff) << 14
            | (curvature & 0x3fff) << 28
            | (chi_square & 0xffff) << 42
            | (parity & 1) << TRACK_PARITY_BIT)


def pack_end(parity):
    return (1 << TRACK_END_BIT) | ((parity & 1) << TRACK_PARITY_BIT)


def unpack_track(word):
    return {
        "d0": signed(word, 14),
        "phi": signed(word >> 14, 14),
        "curvature": signed(word >> 28, 14),
        "chi_square": (word >> 42) & 0xffff,
        "parity": (word >> TRACK_PARITY_BIT) & 1,
        "end_of_event": (word >> TRACK_END_BIT) & 1,
    }


# ----------------------------------------------------------------------------
# Fit arithmetic
# ----------------------------------------------------------------------------
def coordinates(hits):
    silicon = [signed(hits[layer], 12) for layer in range(SILICON_LAYERS)]
    seed = hits[SEED_LAYER]
    phi = signed(seed, 8) * 16
    curvature = signed(seed >> 8, 8) * 16
    return silicon + [phi, curvature]


def round_and_saturate(accumulator):
    return clamp((accumulator + ROUNDING_BIAS) >> RESULT_SHIFT, RESULT_MIN, RESULT_MAX)


def lane_accumulator(x, lane_constants):
    accumulator = sum(lane_constants[step] * x[step] for step in range(6))
    accumulator += lane_constants[6] * OFFSET_OPERAND
    return signed(accumulator, 32)


def fit(x, bank_a_words, bank_b_words):
    results = []
    for bank_words in (bank_a_words, bank_b_words):
        for lane in range(3):
            lane_constants = [lane_constant(bank_words[step], lane) for step in range(STEPS)]
            results.append(round_and_saturate(lane_accumulator(x, lane_constants)))
    d0, phi, curvature = results[0:3]
    chi_square = min(CHI_SQUARE_MAX, sum(value * value for value in results[3:6]))
    return d0, phi, curvature, chi_square


# ----------------------------------------------------------------------------
# Road warrior window
# ----------------------------------------------------------------------------
Track = collections.namedtuple("Track", "d0 phi curvature chi_square identities parity")


def track_word(track):
    return pack_track(track.d0, track.phi, track.curvature, track.chi_square, track.parity)


def tracks_match(first, second):
    if first.identities[SEED_LAYER] != second.identities[SEED_LAYER]:
        return False
    common = sum(first.identities[layer] == second.identities[layer]
                 for layer in range(SILICON_LAYERS))
    return common >= 3


class WindowEntry:
    def __init__(self, track=None, end_parity=None):
        self.track = track
        self.end_parity = end_parity
        self.open = track is not None

    def word(self):
        if self.track is None:
            return pack_end(self.end_parity)
        return track_word(self.track)


class RoadWarrior:
    def __init__(self, depth=DEFAULT_WINDOW_DEPTH):
        if not MIN_WINDOW_DEPTH <= depth <= MAX_WINDOW_DEPTH:
            raise ValueError("window depth %d outside %d..%d" % (depth, MIN_WINDOW_DEPTH, MAX_WINDOW_DEPTH))
        self.depth = depth
        self.entries = []
        self.discarded = 0
        self.killed = 0

    def open_entries(self):
        return [entry for entry in self.entries if entry.open]

    def add_track(self, track):
        matching = [entry for entry in self.open_entries() if tracks_match(entry.track, track)]
        discard = any(entry.track.chi_square <= track.chi_square for entry in matching)

        # Beaten entries go even when the newcomer is discarded
        beaten = [entry for entry in matching if entry.track.chi_square > track.chi_square]
        for entry in beaten:
            self.entries.remove(entry)
        self.killed += len(beaten)

        if discard:
            self.discarded += 1
        else:
            self.entries.append(WindowEntry(track=track))
            open_entries = self.open_entries()
            if len(open_entries) > self.depth:
                open_entries[0].open = False
        return self.drain()

    def add_end(self, parity):
        for entry in self.entries:
            entry.open = False
        self.entries.append(WindowEntry(end_parity=parity))
        return self.drain()

    def drain(self):
        words = []
        while self.entries and not self.entries[0].open:
            words.append(self.entries.pop(0).word())
        return words


# ----------------------------------------------------------------------------
# Whole block
# ----------------------------------------------------------------------------
EventResult = collections.namedtuple(
    "EventResult", "words tracks fits dropped_hits hit_parity_errors road_parity_error roads screened_roads")


def split_events(words, is_end):
    events = []
    current = []
    for word in words:
        current.append(word)
        if is_end(word):
            events.append(current)
            current = []
    if current:
        raise ValueError("%d words after the last end of event" % len(current))
    return events


class Zaratite:
    def __init__(self, map_table, bank_a, bank_b, window_depth=DEFAULT_WINDOW_DEPTH):
        for name, table in (("map", map_table), ("bank A", bank_a), ("bank B", bank_b)):
            if len(table) != TABLE_ENTRIES:
                raise ValueError("%s table has %d entries" % (name, len(table)))
        self.map_table = list(map_table)
        self.bank_a = list(bank_a)
        self.bank_b = list(bank_b)
        self.window_depth = window_depth

    def write_hits(self, words, parity):
        counts = [0] * SUPERSTRIPS
        store = {}
        dropped = 0
        parity_errors = 0
        for word in words:
            end_of_event, word_parity, superstrip, hit = hit_fields(word)
            if word_parity != parity:
                parity_errors += 1
            if end_of_event:
                continue
            if counts[superstrip] < SLOTS:
                store[store_address(parity, superstrip, counts[superstrip])] = hit
                counts[superstrip] += 1
            else:
                dropped += 1
        return counts, store, dropped, parity_errors

    def combinations(self, road_id, counts, stores, parity):
        enable, constant_set, superstrips = map_fields(self.map_table[road_id])
        layer_counts = [counts[layer][superstrips[layer]] for layer in range(LAYERS)]
        if not enable or 0 in layer_counts:
            return None
        bank_a_words = [self.bank_a[constant_address(constant_set, step)] for step in range(STEPS)]
        bank_b_words = [self.bank_b[constant_address(constant_set, step)] for step in range(STEPS)]

        # Odometer with slot 0 fastest and the seed slot slowest
        tracks = []
        slots = [0] * LAYERS
        while True:
            identities = tuple(store_address(parity, superstrips[layer], slots[layer])
                               for layer in range(LAYERS))
            hits = [stores[layer][identities[layer]] for layer in range(LAYERS)]
            d0, phi, curvature, chi_square = fit(coordinates(hits), bank_a_words, bank_b_words)
            tracks.append(Track(d0, phi, curvature, chi_square, identities, parity))
            layer = 0
            while layer < LAYERS:
                slots[layer] += 1
                if slots[layer] < layer_counts[layer]:
                    break
                slots[layer] = 0
                layer += 1
            if layer == LAYERS:
                return tracks

    def run(self, hit_streams, road_words):
        if len(hit_streams) != LAYERS:
            raise ValueError("need %d hit streams" % LAYERS)
        hit_events = [split_events(stream, lambda word: hit_fields(word)[0]) for stream in hit_streams]
        road_events = split_events(road_words, lambda word: road_fields(word)[0])
        for layer, events in enumerate(hit_events):
            if len(events) != len(road_events):
                raise ValueError("layer %d has %d events, road stream has %d"
                                 % (layer, len(events), len(road_events)))

        warrior = RoadWarrior(self.window_depth)
        results = []
        for event, roads in enumerate(road_events):
            parity = event % 2

            # Hit writers
            counts, stores = [], []
            dropped = 0
            parity_errors = 0
            for layer in range(LAYERS):
                layer_counts, store, layer_dropped, layer_errors = self.write_hits(hit_events[layer][event], parity)
                counts.append(layer_counts)
                stores.append(store)
                dropped += layer_dropped
                parity_errors += layer_errors

            # Screening, issue and window
            words = []
            fits = 0
            screened = 0
            road_parity_error = False
            for word in roads:
                road_end, road_id = road_fields(word)
                if road_end:
                    road_parity_error = (road_id & 1) != parity
                    continue
                tracks = self.combinations(road_id, counts, stores, parity)
                if tracks is None:
                    continue
                screened += 1
                fits += len(tracks)
                for track in tracks:
                    words.extend(warrior.add_track(track))
            words.extend(warrior.add_end(parity))
            results.append(EventResult(words=words,
                                       tracks=len(words) - 1,
                                       fits=fits,
                                       dropped_hits=dropped,
                                       hit_parity_errors=parity_errors,
                                       road_parity_error=road_parity_error,
                                       roads=len(roads) - 1,
                                       screened_roads=screened))
        return results


def register_summary(results):
    return {
        "FIT_COUNT": sum(result.fits for result in results) & 0xffffffff,
        "TRACK_COUNT": sum(result.tracks for result in results) & 0xffffffff,
        "EVENT_COUNT": len(results) & 0xffffffff,
        "DROPPED_HITS": min(DROPPED_HITS_MAX, sum(result.dropped_hits for result in results)),
        "hit_parity_error": int(any(result.hit_parity_errors for result in results)),
        "road_parity_error": int(any(result.road_parity_error for result in results)),
        "hit_overflow": int(any(result.dropped_hits for result in results)),
    }


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------
def read_hex(path, sentinel_bit=None):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if not text:
                continue
            value = int(text, 16)
            if sentinel_bit is not None and value >> sentinel_bit:
                break
            words.append(value)
    return words


def read_case(directory, second_tables=False):
    suffix = "2" if second_tables else ""
    hit_streams = [read_hex(os.path.join(directory, "hits%d.hex" % layer), 23) for layer in range(LAYERS)]
    road_words = read_hex(os.path.join(directory, "roads.hex"), 11)
    map_table = read_hex(os.path.join(directory, "map%s.hex" % suffix))
    bank_a = read_hex(os.path.join(directory, "const_a%s.hex" % suffix))
    bank_b = read_hex(os.path.join(directory, "const_b%s.hex" % suffix))
    return hit_streams, road_words, map_table, bank_a, bank_b


def main():
    parser = argparse.ArgumentParser(description="Print the expected track-port words of a test case.")
    parser.add_argument("case_directory")
    parser.add_argument("--depth", type=int, default=DEFAULT_WINDOW_DEPTH)
    parser.add_argument("--second-tables", action="store_true")
    arguments = parser.parse_args()

    hit_streams, road_words, map_table, bank_a, bank_b = read_case(arguments.case_directory,
                                                                   arguments.second_tables)
    model = Zaratite(map_table, bank_a, bank_b, arguments.depth)
    results = model.run(hit_streams, road_words)
    for result in results:
        for word in result.words:
            print("%017x" % word)
    for name, value in register_summary(results).items():
        print("%-18s %d" % (name, value), file=sys.stderr)


if __name__ == "__main__":
    main()
