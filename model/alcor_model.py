import math
from collections import namedtuple
from fractions import Fraction

ETA_ROWS = 4
TILES = 4
TILE_COLUMNS = 4
PHI_SEEDS = TILES * TILE_COLUMNS
SWEEPS = 4
SLOTS_PER_SWEEP = TILE_COLUMNS * ETA_ROWS

FRAME_ROWS = ETA_ROWS + 2
FRAME_COLUMNS = PHI_SEEDS + 2
TOWERS = FRAME_ROWS * FRAME_COLUMNS
LANES = 4
BEATS = TOWERS // LANES
RESULT_BEATS = 2 * SLOTS_PER_SWEEP

ENERGY_MAX = 0xFFFF
RINGS = 64
KERNEL_SETS = 4
KERNEL_WORDS = KERNEL_SETS * RINGS
K_WIDTH = 9
R_WIDTH = 12
K_FRACTION_BITS = 9
R_FRACTION_BITS = 11

Update = namedtuple("Update", "product_sum difference scaled energy")


# TOWER FRAME

def tower_index(row, column):
    return FRAME_COLUMNS * row + column


def tower_beats(towers):
    beats = []
    for beat in range(BEATS):
        data = 0
        for lane in range(LANES):
            data |= towers[LANES * beat + lane] << (16 * lane)
        beats.append(data)
    return beats


def frame_towers(beats):
    towers = []
    for data in beats:
        for lane in range(LANES):
            towers.append((data >> (16 * lane)) & 0xFFFF)
    return towers


# WINDOW SUMS

def window_sums(towers):
    sums = []
    for eta in range(ETA_ROWS):
        vertical = []
        for column in range(FRAME_COLUMNS):
            vertical.append(sum(towers[tower_index(eta + i, column)] for i in range(3)))
        row = []
        for phi in range(PHI_SEEDS):
            row.append(min(ENERGY_MAX, vertical[phi] + vertical[phi + 1] + vertical[phi + 2]))
        sums.append(row)
    return sums


# KERNEL TABLE

def kernel_address(kset, ring_base, row):
    return (kset << 6) | ((ring_base + row) % RINGS)


def kernel_word(fractions, reciprocal):
    word = reciprocal << (4 * K_WIDTH)
    for i, fraction in enumerate(fractions):
        word |= fraction << (K_WIDTH * i)
    return word


def kernel_fields(word):
    fractions = tuple((word >> (K_WIDTH * i)) & ((1 << K_WIDTH) - 1) for i in range(4))
    reciprocal = (word >> (4 * K_WIDTH)) & ((1 << R_WIDTH) - 1)
    return fractions, reciprocal


def event_words(table, kset, ring_base):
    return [table[kernel_address(kset, ring_base, row)] for row in range(ETA_ROWS)]


# UPDATE

def update_terms(seed_sum, fractions, reciprocal, neighbours):
    product_sum = 0
    for fraction, energy in zip(fractions, neighbours):
        product_sum += fraction * energy
    assert 0 <= product_sum < (1 << 27)

    # neighbour sum rounded half up to an integer
    difference = seed_sum - ((product_sum + 256) >> K_FRACTION_BITS)
    assert -(1 << 18) <= difference < (1 << 18)

    # signed product with the zero-extended reciprocal, arithmetic shift
    rounded_product = difference * reciprocal + 1024
    assert -(1 << 30) <= rounded_product < (1 << 30)
    scaled = rounded_product >> R_FRACTION_BITS

    energy = min(ENERGY_MAX, max(0, scaled))
    return Update(product_sum, difference, scaled, energy)


def update(seed_sum, fractions, reciprocal, neighbours):
    return update_terms(seed_sum, fractions, reciprocal, neighbours).energy


def real_update(seed_sum, fractions, reciprocal, neighbours):
    shared = sum(Fraction(fraction, 1 << K_FRACTION_BITS) * energy for fraction, energy in zip(fractions, neighbours))
    value = (seed_sum - shared) * Fraction(reciprocal, 1 << R_FRACTION_BITS)
    rounded = math.floor(value + Fraction(1, 2))
    return min(ENERGY_MAX, max(0, rounded))


# SWEEPS

def neighbour_energies(energies, row, phi):
    return (
        energies[row][phi - 1] if phi > 0 else 0,
        energies[row][phi + 1] if phi < PHI_SEEDS - 1 else 0,
        energies[row - 1][phi] if row > 0 else 0,
        energies[row + 1][phi] if row < ETA_ROWS - 1 else 0,
    )


def unfold(sums, words, trace=None):
    energies = [[0] * PHI_SEEDS for _ in range(ETA_ROWS)]
    for sweep in range(SWEEPS):
        for column in range(TILE_COLUMNS):
            for row in range(ETA_ROWS):
                fractions, reciprocal = kernel_fields(words[row])
                for tile in range(TILES):
                    phi = TILE_COLUMNS * tile + column
                    neighbours = neighbour_energies(energies, row, phi)
                    step = update_terms(sums[row][phi], fractions, reciprocal, neighbours)
                    energies[row][phi] = step.energy
                    if trace is not None:
                        trace.append((sweep, row, phi, sums[row][phi], fractions, reciprocal, neighbours, step))
    return energies


# EVENT

def result_beats(energies):
    beats = []
    for slot in range(SLOTS_PER_SWEEP):
        column = slot // ETA_ROWS
        row = slot % ETA_ROWS
        values = [energies[row][TILE_COLUMNS * tile + column] for tile in range(TILES)]
        beats.append(values[0] | (values[1] << 16))
        beats.append(values[2] | (values[3] << 16))
    return beats


def run_event(beats, table, kset, ring_base, trace=None):
    sums = window_sums(frame_towers(beats))
    energies = unfold(sums, event_words(table, kset, ring_base), trace)
    return result_beats(energies)
