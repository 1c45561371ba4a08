#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_model.py : model checks against a plain convolution
# ----------------------------------------------------------------------------

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import galago_layers
from galago_formats import (PIXELS, bank_and_tag, decode_beat, decode_channel,
                            decode_drain, decode_tuple, encode_channel, encode_drain,
                            encode_tuple, footprint_position)
from galago_layers import Layer, assemble_image, convolve_image, image_layer, workload_layer
from galago_model import simulate
from galago_ports import (LANE_CREDITS, acknowledge_in_time, compute_reset_window,
                          first_beat_only, run_lane)
from galago_tile_model import ModelError, Sizes

failures = []


def check(name, condition, detail=""):
    print("%-4s %s%s" % ("ok" if condition else "FAIL", name, "  " + detail if detail else ""))
    if not condition:
        failures.append(name)


def random_weights(generator, channels, size, density=1.0):
    weights = generator.integers(-128, 128, size=(4, channels, size, size))
    weights[generator.random(weights.shape) >= density] = 0
    return weights.astype(np.int8)


def random_pixels(generator, shape, density):
    values = generator.integers(-128, 128, size=shape)
    values[values == 0] = -128
    return np.where(generator.random(shape) < density, values, 0).astype(np.int8)


def run_layer(name, layer, sizes=None, **options):
    """Simulate a layer and compare every footprint sum with numpy."""
    result = simulate(layer, sizes, **options)
    expected = galago_layers.reference_footprints(layer)
    got = result.sums(layer)
    wrong = int((got != expected).sum())
    check("%s: sums" % name, wrong == 0, "%d of %d wrong" % (wrong, expected.size))

    overflows = sum(tile.overflows for tile in result.tiles)
    check("%s: no 24-bit overflow" % name, overflows == 0, "%d" % overflows)

    ordered = True
    for tile in range(layer.tiles):
        steps = result.steps_of(tile)
        ordered &= len(steps) == layer.steps and all(step[-1][1] for step in steps)
    check("%s: drain_last ends every step of every tile" % name, ordered)
    return result, got


# ============================================================================
# Formats
# ============================================================================


def test_formats():
    generator = np.random.default_rng(11)
    good = True
    for density in (0.0, 0.05, 0.2, 0.4, 0.7, 1.0):
        for _ in range(200):
            pixels = random_pixels(generator, PIXELS, density).tolist()
            beats = encode_channel(pixels)
            good &= decode_channel(beats) == pixels
            for beat in beats:
                values, _, empty = decode_beat(beat)
                good &= empty or 1 <= len(values) <= 4
                good &= all(((beat >> (37 + 4 * i)) & 0xF) <= 15 for i in range(3))
    check("activation beats round trip", good)

    # R1 group: first position 3, runs 5, 5, 5
    beats = encode_channel([1 if pixel in (3, 9, 15, 21) else 0 for pixel in range(PIXELS)])
    expected = 0x01010101 | 3 << 32 | 5 << 37 | 5 << 41 | 5 << 45 | 3 << 49 | 1 << 51
    check("R1 group encodes as one beat", beats == [expected], "%s" % [hex(b) for b in beats])

    beats = encode_channel([5 if pixel in (0, 20) else 0 for pixel in range(PIXELS)])
    check("run over 15 starts a new group", len(beats) == 2 and decode_beat(beats[1])[0] == [(20, 5)]
          and not decode_beat(beats[0])[1] and decode_beat(beats[1])[1])

    beats = encode_channel([0] * PIXELS)
    check("empty channel is one beat with bits 52 and 51", beats == [3 << 51])

    weights = [-128, 0, 127, -1]
    fields = decode_tuple(encode_tuple([4, 4, 4, 4], weights))
    check("weight tuple round trip, zero weight invalid",
          fields == [(4, -128), None, (4, 127), (4, -1)])

    slots = [None, (3, 6, -8388608), (0, 0, 8388607), None, (1, 2, -1), None, None, (2, 5, 0)]
    check("drain beat round trip", decode_drain(encode_drain(slots)) == slots)


def test_addressing():
    positions = [footprint_position(pixel, 0, True) for pixel in (3, 9, 15, 21)]
    banks = {bank_and_tag(position, 0)[0] for position in positions}
    check("R1 pixels at tap 0 land on positions 23, 31, 39, 47 in bank 7",
          positions == [23, 31, 39, 47] and banks == {7})

    fits = True
    for kernel3, taps in ((True, 9), (False, 1)):
        for tap in range(taps):
            counts = [0] * 8
            for pixel in range(PIXELS):
                counts[footprint_position(pixel, tap, kernel3) % 8] += 1
            fits &= max(counts) <= 4
    check("every tap window puts at most four positions in a bank", fits)


# ============================================================================
# Layers
# ============================================================================


def test_image_3x3():
    generator = np.random.default_rng(21)
    image = random_pixels(generator, (6, 16, 42), 0.5)
    weights = random_weights(generator, 6, 3, 0.9)
    layer = image_layer(image, weights, tiles=12, chunk=10, phase=1)
    for label, sizes in (("credits", None), ("hold", Sizes(bank_queue=2, credits=False))):
        _, sums = run_layer("3x3 image, two steps, %s" % label, layer, sizes)
        output = assemble_image(layer, sums, 16, 42)
        check("3x3 image, %s: assembled output equals the convolution" % label,
              np.array_equal(output, convolve_image(image, weights)))


def test_image_1x1():
    generator = np.random.default_rng(22)
    image = random_pixels(generator, (9, 24, 42), 0.4)
    weights = random_weights(generator, 9, 1, 0.8)
    layer = image_layer(image, weights, tiles=12, chunk=5, phase=0)
    _, sums = run_layer("1x1 image, three steps", layer)
    output = assemble_image(layer, sums, 24, 42)
    check("1x1 image: assembled output equals the convolution",
          np.array_equal(output, convolve_image(image, weights)))


def test_bank_conflict():
    channels = 20
    acts = np.zeros((12, 1, channels, 4, 7), dtype=np.int8)
    for pixel in (3, 9, 15, 21):
        acts[:, :, :, pixel // 7, pixel % 7] = np.arange(1, channels + 1, dtype=np.int8)[None, None, :]
    weights = random_weights(np.random.default_rng(23), channels, 3)
    layer = Layer(acts, weights, chunk=504, phase=42)
    for label, sizes in (("credits", None), ("hold", Sizes(bank_queue=2, credits=False))):
        result, _ = run_layer("R1 group at every tap, %s" % label, layer, sizes)
        most = max(tile.most_per_bank for tile in result.tiles)
        split = min(tile.split_beats for tile in result.tiles)
        check("R1 group, %s: every group splits, at most two products per bank" % label,
              most == 2 and split == 9 * channels, "most %d, split %d" % (most, split))


def test_overflow_bound():
    acts = np.full((2, 1, 511, 4, 7), -128, dtype=np.int8)
    weights = np.full((4, 511, 1, 1), -128, dtype=np.int8)
    layer = Layer(acts, weights, chunk=511)
    _, sums = run_layer("-128 x -128 over 511 tuples, 1x1", layer)
    check("-128 x -128 over 511 tuples: sum is 511 x 16384",
          int(sums[..., :4, :7].min()) == int(sums.max()) == 511 * 16384)

    acts = np.full((2, 1, 57, 4, 7), -128, dtype=np.int8)
    weights = np.full((4, 57, 3, 3), -128, dtype=np.int8)
    layer = Layer(acts, weights, chunk=511)
    run_layer("-128 x -128, 3x3, chunk flush at 511 of 513 tuples", layer)

    # without chunk flushes every entry sees 513 products and wraps
    acts = np.full((2, 1, 513, 4, 7), -128, dtype=np.int8)
    weights = np.full((4, 513, 1, 1), -128, dtype=np.int8)
    layer = Layer(acts, weights, chunk=511)
    result = simulate(layer, Sizes(chunk_flushes=False))
    overflows = sum(tile.overflows for tile in result.tiles)
    wrong = int((result.sums(layer) != galago_layers.reference_footprints(layer)).sum())
    check("513 tuples without a chunk flush overflow 24 bits", overflows > 0 and wrong > 0,
          "%d overflows, %d sums wrong" % (overflows, wrong))


def test_empty_and_sparse():
    generator = np.random.default_rng(24)
    channels = 12
    acts = random_pixels(generator, (12, 2, channels, 4, 7), 0.3)
    acts[:, :, 2] = 0
    acts[3, :, 5:9] = 0
    acts[5, 1] = 0
    acts[7, :, 6] = 0
    acts[7, :, 6, 0, 0] = 9
    acts[7, :, 6, 3, 6] = -9
    weights = random_weights(generator, channels, 3, 0.7)
    weights[:, 4] = 0
    weights[2] = 0
    layer = Layer(acts, weights, chunk=7, phase=2)
    run_layer("empty channels, invalid weights, runs over 15", layer)


def test_tap_evictions():
    generator = np.random.default_rng(25)
    acts = random_pixels(generator, (12, 3, 3, 4, 7), 0.95)
    weights = random_weights(generator, 3, 3)
    layer = Layer(acts, weights, chunk=504, phase=0)
    result, _ = run_layer("3-channel layer, evictions queued at step flush", layer)
    evictions = sum(tile.evictions for tile in result.tiles)
    check("3-channel layer evicts at tap changes", evictions > 0, "%d entries" % evictions)


def test_drain_stall():
    generator = np.random.default_rng(26)
    acts = random_pixels(generator, (12, 2, 10, 4, 7), 0.6)
    weights = random_weights(generator, 10, 3)
    layer = Layer(acts, weights, chunk=9, phase=1)

    def pattern(cycle):
        if 400 <= cycle % 1000 < 460:
            return False
        return cycle % 13 >= 7

    result, _ = run_layer("drain_ready low in patterns", layer, drain_ready=pattern)
    check("drain_ready low: skid never over six beats", result.max_skid <= 6,
          "max %d" % result.max_skid)


def test_workload():
    layer = workload_layer(1)
    result, _ = run_layer("sustained workload", layer)
    check("sustained workload reaches 80 %", result.utilization >= 0.80,
          "%.2f %% in %d cycles" % (100 * result.utilization, result.cycles))
    check("latency without contention is six edges", result.latency == 6,
          "%s" % result.latency)


def test_bad_sizes():
    try:
        simulate(workload_layer(1, channels=2), Sizes(slot_queue=3))
        refused = False
    except ModelError:
        refused = True
    check("slot queue under four entries refused", refused)


# ============================================================================
# Port timing
# ============================================================================


def test_lane_ready():
    edges = run_lane([True] * 20, [False] * 20, 18, first_beat_only)
    taken = [edge for edge, state in enumerate(edges) if state.handshake]
    check("lane fill with no tuple takes nine beats on nine edges", taken == list(range(9)),
          "%s" % taken)
    check("ready falls after the ninth beat and stays low",
          not any(state.ready for state in edges[9:]))

    offers = [True] * 8 + [False] * 12
    edges = run_lane(offers, [False] * 20, 18, first_beat_only)
    pattern = "".join("1" if state.ready else "0" for state in edges[8:16])
    check("one credit left and no beat offered: ready high every other cycle",
          pattern in ("01010101", "10101010"), pattern)

    generator = np.random.default_rng(31)
    most = 0
    for _ in range(200):
        delays = generator.integers(4, 30, size=200)
        offers = (generator.random(200) < 0.7).tolist()
        edges = run_lane(offers, [False] * 200, 200,
                         lambda beat, taken_at: taken_at + int(delays[beat]))
        taken_at = [edge for edge, state in enumerate(edges) if state.handshake]
        for edge in range(len(edges)):
            held = sum(1 for beat, at in enumerate(taken_at)
                       if at <= edge and at + int(delays[beat]) > edge)
            most = max(most, held)
    check("no lane ever holds more beats than its credits", most <= LANE_CREDITS,
          "at most %d" % most)

    marks = [True, False, True, False, False, True] + [False] * 10
    edges = run_lane([True] * 30, marks, 3, lambda beat, taken_at: taken_at + 4)
    taken = sum(state.handshake for state in edges)
    twice = any(edges[n].ready and edges[n + 1].ready for n in range(3, 29))
    check("lane ends at its last beat marked last, ready every other cycle while it is due",
          taken == 6 and not twice, "%d beats" % taken)


def test_compute_reset_timing():
    clk_ns = 1.0 / 1.2
    hclk_ns = 2.5
    window = compute_reset_window(clk_ns, hclk_ns)
    check("COMPUTE_RESET window at nominal clocks is 7.5, 12.5 and 15 ns",
          [round(value, 3) for value in (window.set_by, window.kept_until, window.cleared_by)]
          == [7.5, 12.5, 15.0])

    short = compute_reset_window(clk_ns, hclk_ns, settle=4)
    check("a settle count of 4 clears no later than the earliest bound of 7",
          round(short.cleared_by, 6) <= round(window.kept_until, 6),
          "%.3f and %.3f ns" % (short.cleared_by, window.kept_until))

    check("acknowledge in time after eight clk cycles of reset, synchronizers metastable",
          acknowledge_in_time(8, clk_ns, hclk_ns) and acknowledge_in_time(8, clk_ns, hclk_ns * 1.01))
    check("six clk cycles of reset are not enough when the synchronizers go metastable",
          not acknowledge_in_time(6, clk_ns, hclk_ns))


def main():
    test_formats()
    test_addressing()
    test_image_3x3()
    test_image_1x1()
    test_bank_conflict()
    test_overflow_bound()
    test_empty_and_sparse()
    test_tap_evictions()
    test_drain_stall()
    test_bad_sizes()
    test_lane_ready()
    test_compute_reset_timing()
    test_workload()
    print("%d failed" % len(failures) if failures else "all passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
