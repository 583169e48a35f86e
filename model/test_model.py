import itertools
import random

import pytest

import alcor_model as model
import make_cases


def random_frame(rng, limit):
    return [rng.randint(0, limit) for _ in range(model.TOWERS)]


def random_words(rng):
    words = []
    for _ in range(model.ETA_ROWS):
        fractions = [rng.randint(0, rng.choice([64, 200, 511])) for _ in range(4)]
        words.append(model.kernel_word(fractions, rng.randint(0, 0xFFF)))
    return words


# TOWER FRAME AND WINDOW

def test_tower_beats_lane_order():
    towers = [n + 1 for n in range(model.TOWERS)]
    beats = model.tower_beats(towers)
    assert len(beats) == 27
    assert beats[0] == 0x0004_0003_0002_0001
    assert beats[26] == 0x006C_006B_006A_0069
    assert model.frame_towers(beats) == towers


def direct_window_sum(towers, eta, phi):
    total = 0
    for row in range(eta, eta + 3):
        for column in range(phi, phi + 3):
            total += towers[18 * row + column]
    return min(total, 65535)


@pytest.mark.parametrize("limit", [100, 1000, 7300, 20000, 65535])
def test_window_sums_against_direct_sum(limit):
    rng = random.Random(limit)
    for _ in range(50):
        towers = random_frame(rng, limit)
        sums = model.window_sums(towers)
        for eta in range(4):
            for phi in range(16):
                assert sums[eta][phi] == direct_window_sum(towers, eta, phi)


def test_window_known_answers():
    towers = [0] * model.TOWERS
    towers[18 * 2 + 5] = 0xFFFF
    sums = model.window_sums(towers)
    for eta in range(4):
        for phi in range(16):
            inside = eta <= 2 and 3 <= phi <= 5
            assert sums[eta][phi] == (0xFFFF if inside else 0)

    assert model.window_sums([7282] * model.TOWERS)[1][7] == 65535
    assert model.window_sums([7281] * model.TOWERS)[1][7] == 65529
    assert model.window_sums([0xFFFF] * model.TOWERS)[3][15] == 65535


# KERNEL WORD AND RESULT FRAME

def test_kernel_word_layout():
    word = model.kernel_word([0x1A5, 0x0F3, 0x101, 0x0AA], 0xA00)
    assert word == (0xA00 << 36) | (0x0AA << 27) | (0x101 << 18) | (0x0F3 << 9) | 0x1A5
    assert model.kernel_fields(word) == ((0x1A5, 0x0F3, 0x101, 0x0AA), 0xA00)


def test_kernel_address_wraps_the_ring():
    assert [model.kernel_address(0, 62, row) for row in range(4)] == [62, 63, 0, 1]
    assert [model.kernel_address(2, 62, row) for row in range(4)] == [0xBE, 0xBF, 0x80, 0x81]
    assert [model.kernel_address(3, 5, row) for row in range(4)] == [0xC5, 0xC6, 0xC7, 0xC8]


def test_result_frame_order():
    energies = [[0x100 * row + phi + 1 for phi in range(16)] for row in range(4)]
    beats = model.result_beats(energies)
    assert len(beats) == 32
    for k in range(16):
        c = k // 4
        r = k % 4
        assert beats[2 * k] == energies[r][c] | (energies[r][4 + c] << 16)
        assert beats[2 * k + 1] == energies[r][8 + c] | (energies[r][12 + c] << 16)
    assert beats[0] == 0x0005_0001
    assert beats[1] == 0x000D_0009
    assert beats[2] == 0x0105_0101
    assert beats[31] == 0x0310_030C


# UPDATE ORDER

def sequential_gauss_seidel(sums, words, order):
    energies = [[0] * 16 for _ in range(4)]
    for _ in range(4):
        for row, phi in order:
            fractions, reciprocal = model.kernel_fields(words[row])
            neighbours = (
                energies[row][phi - 1] if phi > 0 else 0,
                energies[row][phi + 1] if phi < 15 else 0,
                energies[row - 1][phi] if row > 0 else 0,
                energies[row + 1][phi] if row < 3 else 0,
            )
            energies[row][phi] = model.update(sums[row][phi], fractions, reciprocal, neighbours)
    return energies


def slot_order(tiles):
    return [(r, 4 * t + c) for c in range(4) for r in range(4) for t in tiles]


def lockstep_unfold(sums, words, delay, rng):
    # tiles in step, register files holding stale values of an earlier event
    own = [[[rng.randint(1, 0xFFFF) for _ in range(4)] for _ in range(4)] for _ in range(4)]
    west_halo = [[rng.randint(1, 0xFFFF) for _ in range(4)] for _ in range(4)]
    east_halo = [[rng.randint(1, 0xFFFF) for _ in range(4)] for _ in range(4)]
    pending = []
    results = [[None] * 16 for _ in range(4)]

    for slot in range(64):
        sweep = slot // 16
        column = (slot // 4) % 4
        row = slot % 4

        for visible, tile, halo, halo_row, value in pending:
            if visible == slot:
                halo[tile][halo_row] = value
        pending = [entry for entry in pending if entry[0] > slot]

        fractions, reciprocal = model.kernel_fields(words[row])
        made = []
        for tile in range(4):
            registers = own[tile]
            eta_minus = registers[column][row - 1] if row > 0 else 0
            eta_plus = registers[column][row + 1] if row < 3 and sweep > 0 else 0
            if column > 0:
                phi_minus = registers[column - 1][row]
            elif tile == 0 or sweep == 0:
                phi_minus = 0
            else:
                phi_minus = west_halo[tile][row]
            if column < 3:
                phi_plus = registers[column + 1][row] if sweep > 0 else 0
            elif tile == 3:
                phi_plus = 0
            else:
                phi_plus = east_halo[tile][row]
            neighbours = (phi_minus, phi_plus, eta_minus, eta_plus)
            made.append(model.update(sums[row][4 * tile + column], fractions, reciprocal, neighbours))

        for tile, energy in enumerate(made):
            if slot != 63:
                own[tile][column][row] = energy
            if sweep == 3:
                results[row][4 * tile + column] = energy
            if column == 0 and tile > 0:
                pending.append((slot + delay, tile - 1, east_halo, row, energy))
            if column == 3 and sweep < 3 and tile < 3:
                pending.append((slot + delay, tile + 1, west_halo, row, energy))
    return results


def random_event(rng):
    limit = rng.choice([300, 3000, 20000, 65535])
    return model.window_sums(random_frame(rng, limit)), random_words(rng)


def test_loop_is_sequential_gauss_seidel_order():
    rng = random.Random(11)
    for _ in range(100):
        sums, words = random_event(rng)
        expected = model.unfold(sums, words)
        assert sequential_gauss_seidel(sums, words, slot_order(range(4))) == expected
        assert sequential_gauss_seidel(sums, words, slot_order([2, 0, 3, 1])) == expected


def test_loop_order_matters():
    rng = random.Random(12)
    phi_major = [(r, phi) for phi in range(16) for r in range(4)]
    changed = 0
    for _ in range(20):
        sums, words = random_event(rng)
        if sequential_gauss_seidel(sums, words, phi_major) != model.unfold(sums, words):
            changed += 1
    assert changed > 10


@pytest.mark.parametrize("delay", [1, 2, 3, 4])
def test_lockstep_tiles_match_loop(delay):
    rng = random.Random(20 + delay)
    for _ in range(100):
        sums, words = random_event(rng)
        assert lockstep_unfold(sums, words, delay, rng) == model.unfold(sums, words)


def test_exchange_later_than_four_slots_changes_results():
    rng = random.Random(25)
    sums, words = random_event(rng)
    assert lockstep_unfold(sums, words, 5, rng) != model.unfold(sums, words)


# ARITHMETIC

def random_update(rng):
    mode = rng.randrange(4)
    reciprocal = rng.choice([rng.randint(0, 0xFFF), rng.randint(0xF00, 0xFFF), 0x800, 0xA00, 0xFFF])
    if mode == 0:
        fractions = [rng.randint(0, 511) for _ in range(4)]
        neighbours = [rng.randint(0, 0xFFFF) for _ in range(4)]
        seed_sum = rng.randint(0, 0xFFFF)
    else:
        fractions = [rng.randint(0, 64 * mode) for _ in range(4)]
        neighbours = [rng.randint(0, 0x1000 * mode) for _ in range(4)]
        shared = sum(k * e for k, e in zip(fractions, neighbours)) // 512
        seed_sum = min(0xFFFF, max(0, shared + rng.randint(-40, 3000 * mode)))
    return seed_sum, fractions, reciprocal, neighbours


def test_bound_against_real_formula():
    rng = random.Random(30)
    differences = []
    in_range = 0
    for _ in range(20000):
        seed_sum, fractions, reciprocal, neighbours = random_update(rng)
        exact = model.update(seed_sum, fractions, reciprocal, neighbours)
        real = model.real_update(seed_sum, fractions, reciprocal, neighbours)
        differences.append(exact - real)
        if 0 < real < 0xFFFF:
            in_range += 1
    assert max(abs(d) for d in differences) <= 1
    assert differences.count(1) > 100
    assert differences.count(-1) > 100
    assert in_range > 10000


def test_bound_over_every_neighbour_remainder():
    for product, reciprocal in itertools.product(range(2048), [0x001, 0x7FF, 0x800, 0xA00, 0xFFF]):
        fractions = (product % 512, 0, 0, 0)
        neighbours = (product // 512 + 1, 0, 0, 0)
        for seed_sum in range(12):
            exact = model.update(seed_sum, fractions, reciprocal, neighbours)
            real = model.real_update(seed_sum, fractions, reciprocal, neighbours)
            assert abs(exact - real) <= 1


def test_bound_on_case_events():
    updates = 0
    for case in make_cases.case_sets():
        for kset, towers in case.events:
            trace = []
            model.unfold(model.window_sums(towers), model.event_words(case.table, kset, case.ring_base), trace)
            for _, _, _, seed_sum, fractions, reciprocal, neighbours, step in trace:
                assert abs(step.energy - model.real_update(seed_sum, fractions, reciprocal, neighbours)) <= 1
                updates += 1
    assert updates == 96 * 256


def test_neighbour_sum_rounds_half_up():
    # 10 - 384/512 = 9.25 rounds to 9, where a floored neighbour sum gives 10
    assert model.update(10, (384, 0, 0, 0), 2048, (1, 0, 0, 0)) == 9
    assert model.real_update(10, (384, 0, 0, 0), 2048, (1, 0, 0, 0)) == 9

    # a tie in the neighbour sum rounds the sum up, so D = 9 where the real 9.5 rounds to 10
    assert model.update_terms(10, (256, 0, 0, 0), 2048, (1, 0, 0, 0)).difference == 9
    assert model.update(10, (256, 0, 0, 0), 2048, (1, 0, 0, 0)) == 9
    assert model.real_update(10, (256, 0, 0, 0), 2048, (1, 0, 0, 0)) == 10
    assert model.update_terms(10, (255, 0, 0, 0), 2048, (1, 0, 0, 0)).difference == 10

    # product rounding: 3 x 0x400 / 2048 = 1.5 rounds to 2
    assert model.update(3, (0, 0, 0, 0), 0x400, (0, 0, 0, 0)) == 2
    assert model.update(5, (0, 0, 0, 0), 0x3FF, (0, 0, 0, 0)) == 2


@pytest.mark.parametrize("reciprocal, positive, negative", [
    (0x800, 1000, -898),
    (0xA00, 1250, -1122),
    (0xFFF, 2000, -1796),
    (0x000, 0, 0),
])
def test_reciprocal_is_unsigned(reciprocal, positive, negative):
    # D = +1000 from S alone, D = 100 - round(511 x 1000 / 512) = -898
    step = model.update_terms(1000, (0, 0, 0, 0), reciprocal, (0, 0, 0, 0))
    assert step.difference == 1000
    assert step.scaled == positive
    assert step.energy == positive

    step = model.update_terms(100, (511, 0, 0, 0), reciprocal, (1000, 0, 0, 0))
    assert step.difference == -898
    assert step.scaled == negative
    assert step.energy == 0


def test_energy_saturates_and_clamps():
    assert model.update_terms(32776, (0, 0, 0, 0), 0xFFF, (0, 0, 0, 0)).scaled == 65536
    assert model.update(32776, (0, 0, 0, 0), 0xFFF, (0, 0, 0, 0)) == 65535
    assert model.update(32775, (0, 0, 0, 0), 0xFFF, (0, 0, 0, 0)) == 65534
    assert model.update(65535, (0, 0, 0, 0), 0xFFF, (0, 0, 0, 0)) == 65535
    assert model.update(0, (511, 511, 511, 511), 0xFFF, (65535, 65535, 65535, 65535)) == 0
    assert model.update_terms(0, (511, 511, 511, 511), 0xFFF, (65535, 65535, 65535, 65535)).difference == -261628


# VECTOR FILES

def test_case_files_match_generator():
    generated = make_cases.all_files()
    assert sorted(path.name for path in make_cases.CASES.glob("*.hex")) == sorted(generated)
    for name, text in generated.items():
        assert (make_cases.CASES / name).read_text() == text, name


def test_case_file_shapes():
    for case in make_cases.case_sets():
        files = make_cases.render(case)
        events = len(case.events)
        shapes = {"config": [2, 4], "kernel": [12] * 256, "events": [1] * events,
                  "towers": [16] * (27 * events), "results": [8] * (32 * events)}
        for kind, widths in shapes.items():
            lines = files[f"{case.name}_{kind}.hex"].splitlines()
            assert lines[0] == "// generated by model/make_cases.py, do not edit"
            assert [len(line) for line in lines[1:]] == widths
            assert all(int(line, 16) >= 0 for line in lines[1:])
        assert files[f"{case.name}_config.hex"].splitlines()[1:] == [f"{case.ring_base:02x}", f"{events:04x}"]


def test_case_sets_meet_their_purpose():
    workload, corner, ksets = make_cases.case_sets()

    assert len(workload.events) == 64
    assert all(kset == 0 for kset, _ in workload.events)
    assert workload.ring_base + 3 > 63
    assert any(0xFFFF in towers for _, towers in workload.events)
    used = {model.kernel_fields(word)[1] for word in model.event_words(workload.table, 0, workload.ring_base)}
    assert {0x800, 0xA00, 0xFFF} <= used

    assert len(ksets.events) == 16
    assert [kset for kset, _ in ksets.events] == [i % 4 for i in range(16)]
    words = [tuple(model.event_words(ksets.table, kset, ksets.ring_base)) for kset in range(4)]
    assert len(set(itertools.chain(*words))) == 16


def test_corner_set_reaches_its_corners():
    corner = make_cases.case_sets()[1]
    reached = set()
    for kset, towers in corner.events:
        if not any(towers):
            reached.add("zero event")
        for eta in range(4):
            for phi in range(16):
                if sum(towers[18 * (eta + i) + phi + j] for i in range(3) for j in range(3)) > 65535:
                    reached.add("window saturates")
        trace = []
        model.unfold(model.window_sums(towers), model.event_words(corner.table, kset, corner.ring_base), trace)
        for _, _, _, _, _, reciprocal, _, step in trace:
            if step.difference > 0:
                reached.add((reciprocal, "positive"))
            if step.difference < 0:
                reached.add((reciprocal, "negative"))
            if step.scaled > 65535:
                reached.add("energy saturates")
            if step.scaled < 0:
                reached.add("energy clamps")
    expected = {"zero event", "window saturates", "energy saturates", "energy clamps"}
    for reciprocal in [0x800, 0xA00, 0xFFF, 0x000]:
        expected |= {(reciprocal, "positive"), (reciprocal, "negative")}
    assert expected <= reached
