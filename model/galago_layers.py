# ----------------------------------------------------------------------------
# galago_layers.py : layers, operand streams and convolution references
# ----------------------------------------------------------------------------

from dataclasses import dataclass

import numpy as np

from galago_formats import (KERNELS, PIXELS, TILE_HEIGHT, TILE_WIDTH, decode_drain,
                            encode_channel, encode_tuple)

FOOTPRINT_ROWS = 6
FOOTPRINT_COLUMNS = 9


@dataclass
class Layer:
    """One layer as the array sees it.

    activations has shape (tiles, steps, channels, 4, 7) and holds the pixel
    tile that each tile works on in each step. weights has shape
    (4, channels, 3, 3) for 3x3 and (4, channels, 1, 1) for 1x1.
    """
    activations: np.ndarray
    weights: np.ndarray
    chunk: int = 504
    phase: int = 0

    @property
    def kernel3(self):
        return self.weights.shape[2] == 3

    @property
    def tiles(self):
        return self.activations.shape[0]

    @property
    def steps(self):
        return self.activations.shape[1]

    @property
    def channels(self):
        return self.activations.shape[2]

    @property
    def taps(self):
        return 9 if self.kernel3 else 1

    def first_chunk(self, tile):
        return max(1, self.chunk - tile * self.phase)

    def nonzero_macs(self):
        """Products of a nonzero activation and a nonzero weight."""
        nonzero_pixels = (self.activations != 0).sum(axis=(3, 4))
        valid_weights = (self.weights != 0).reshape(KERNELS, self.channels, -1).sum(axis=(0, 2))
        return int((nonzero_pixels * valid_weights[None, None, :]).sum())


# ============================================================================
# Operand streams
# ============================================================================


def weight_stream(layer):
    """Tuples in broadcast order (step, tap, channel) with their step_last flag."""
    per_step = []
    for tap in range(layer.taps):
        r, s = divmod(tap, 3) if layer.kernel3 else (0, 0)
        for channel in range(layer.channels):
            per_step.append(encode_tuple([tap] * KERNELS, layer.weights[:, channel, r, s]))
    stream = []
    for _ in range(layer.steps):
        for index, beat in enumerate(per_step):
            stream.append((beat, index == len(per_step) - 1))
    return stream


def lane_stream(layer, tile):
    """Activation beats of one lane in broadcast order."""
    stream = []
    for step in range(layer.steps):
        channels = [encode_channel(layer.activations[tile, step, channel].reshape(PIXELS))
                    for channel in range(layer.channels)]
        for _ in range(layer.taps):
            for beats in channels:
                stream.extend(beats)
    return stream


# ============================================================================
# References
# ============================================================================


def reference_footprints(layer):
    """Footprint sums with shape (tiles, steps, 4, 6, 9), from numpy alone."""
    acts = layer.activations.astype(np.int64)
    weights = layer.weights.astype(np.int64)
    sums = np.zeros((layer.tiles, layer.steps, KERNELS, FOOTPRINT_ROWS, FOOTPRINT_COLUMNS),
                    dtype=np.int64)
    if layer.kernel3:
        padded = np.pad(acts, ((0, 0), (0, 0), (0, 0), (2, 2), (2, 2)))
        for r in range(3):
            for s in range(3):
                window = padded[:, :, :, r:r + FOOTPRINT_ROWS, s:s + FOOTPRINT_COLUMNS]
                sums += np.einsum("kc,tncvu->tnkvu", weights[:, :, r, s], window)
    else:
        sums[..., :TILE_HEIGHT, :TILE_WIDTH] = np.einsum(
            "kc,tncyx->tnkyx", weights[:, :, 0, 0], acts)
    return sums


def convolve_image(image, weights):
    """Plain 'same' convolution (cross-correlation) of a (C, H, W) image."""
    channels, height, width = image.shape
    size = weights.shape[2]
    half = size // 2
    padded = np.pad(image.astype(np.int64), ((0, 0), (half, half), (half, half)))
    output = np.zeros((weights.shape[0], height, width), dtype=np.int64)
    for kernel in range(weights.shape[0]):
        for r in range(size):
            for s in range(size):
                for channel in range(channels):
                    output[kernel] += (int(weights[kernel, channel, r, s])
                                       * padded[channel, r:r + height, s:s + width])
    return output


def image_layer(image, weights, tiles, chunk=504, phase=0):
    """Cut a (C, H, W) image into 7x4 pixel tiles, step-major over the tiles."""
    channels, height, width = image.shape
    columns = width // TILE_WIDTH
    count = (height // TILE_HEIGHT) * columns
    if height % TILE_HEIGHT or width % TILE_WIDTH or count % tiles:
        raise ValueError("image does not divide into whole steps")
    steps = count // tiles
    acts = np.zeros((tiles, steps, channels, TILE_HEIGHT, TILE_WIDTH), dtype=np.int8)
    for number in range(count):
        row, column = divmod(number, columns)
        step, tile = divmod(number, tiles)
        acts[tile, step] = image[:, TILE_HEIGHT * row:TILE_HEIGHT * (row + 1),
                                 TILE_WIDTH * column:TILE_WIDTH * (column + 1)]
    return Layer(acts, weights, chunk, phase)


def assemble_image(layer, footprints, height, width):
    """Add footprint sums into output pixels as a receiver would, then crop."""
    columns = width // TILE_WIDTH
    halo = 1 if layer.kernel3 else 0
    output = np.zeros((KERNELS, height + 2, width + 2), dtype=np.int64)
    for tile in range(layer.tiles):
        for step in range(layer.steps):
            row, column = divmod(step * layer.tiles + tile, columns)
            top = TILE_HEIGHT * row + 1 - halo
            left = TILE_WIDTH * column + 1 - halo
            block = footprints[tile, step]
            if not layer.kernel3:
                block = block[:, :TILE_HEIGHT, :TILE_WIDTH]
            output[:, top:top + block.shape[1], left:left + block.shape[2]] += block
    return output[:, 1:height + 1, 1:width + 1]


# ============================================================================
# Receiver
# ============================================================================


def receive(layer, beats):
    """Add every valid slot of the drain beats into footprint sums.

    beats are (tile, last, data) in port order. The step of a beat is the
    number of drain_last beats seen from its tile before it.
    """
    sums = np.zeros((layer.tiles, layer.steps, KERNELS, FOOTPRINT_ROWS * FOOTPRINT_COLUMNS),
                    dtype=np.int64)
    steps = [0] * layer.tiles
    for tile, last, data in beats:
        step = steps[tile]
        if step >= layer.steps:
            raise ValueError("tile %d sent a beat after its last step" % tile)
        for slot, entry in enumerate(decode_drain(data)):
            if entry is not None:
                kernel, tag, value = entry
                sums[tile, step, kernel, 8 * tag + slot] += value
        if last:
            steps[tile] += 1
    if steps != [layer.steps] * layer.tiles:
        raise ValueError("step flushes per tile %s, expected %d" % (steps, layer.steps))
    return sums.reshape(layer.tiles, layer.steps, KERNELS, FOOTPRINT_ROWS, FOOTPRINT_COLUMNS)


# ============================================================================
# Sustained workload
# ============================================================================


def workload_layer(seed=1, channels=256, density=0.4, tiles=12, chunk=504, phase=42):
    generator = np.random.default_rng(seed)
    shape = (tiles, 1, channels, TILE_HEIGHT, TILE_WIDTH)
    values = generator.integers(-128, 128, size=shape)
    values[values == 0] = 1
    acts = np.where(generator.random(shape) < density, values, 0).astype(np.int8)
    weights = generator.integers(1, 128, size=(KERNELS, channels, 3, 3))
    weights *= generator.choice([-1, 1], size=weights.shape)
    return Layer(acts, weights.astype(np.int8), chunk, phase)

