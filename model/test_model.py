#!/usr/bin/env python3
# ============================================================================
# test_model.py          Checks of the reference model and case files
# ============================================================================

import argparse
import filecmp
import os
import subprocess
import sys
import tempfile
import traceback
from dataclasses import replace

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import scca_model as sm  # noqa: E402
from scca_model import Config, Model  # noqa: E402

# A mutant run replaces the start-vector rule everywhere.
START_RULE = os.environ.get("SCCA_MODEL_START_RULE", "sign")

REPOSITORY = os.path.dirname(HERE)
CASES = os.path.join(REPOSITORY, "tests", "cases")
REPORT = os.path.join(REPOSITORY, "build", "model", "detector_accuracy.txt")
ACCURACY_TRIALS = int(os.environ.get("SCCA_MODEL_TRIALS", "4000"))


def detect(components, tau=0x8000, tr_min=0x100):
    return sm.detect(sm.wrap_components(components), tau, tr_min, START_RULE)


def largest_eigenvalue(components):
    real, imag = sm.hermitian(components)
    matrix = np.array(real, dtype=float) + 1j * np.array(imag, dtype=float)
    return float(np.linalg.eigvalsh(matrix)[-1])


def tone(pairs):
    chains = [(0, 0)] * sm.CHAINS
    for c, value in pairs.items():
        chains[c] = value
    return chains


# ============================================================================
# Layouts
# ============================================================================

def test_beat_layout():
    chains = [(c - 4, -c) for c in range(8)]
    data = sm.pack_beat(chains)
    assert data >> 32 & 0xFF == 0xFE
    assert data >> 40 & 0xFF == 0xFE
    assert data >> 112 & 0xFF == 0x03
    assert data >> 120 & 0xFF == 0xF9
    assert sm.unpack_beat(data) == chains


def test_word_layout():
    components = list(range(1, 65))
    components[8] = -1
    word = sm.pack_word(components)
    assert word & 0xFFFFFF == 1
    assert word >> 168 & 0xFFFFFF == 8
    assert word >> 192 & 0xFFFFFF == 0xFFFFFF
    assert word >> 216 & 0xFFFFFF == 10
    assert word >> 1488 & 0xFFFFFF == 63
    assert word >> 1512 & 0xFFFFFF == 64
    assert word < 1 << 1536
    assert sm.unpack_word(word) == components
    assert sm.PAIRS[0] == (0, 1) and sm.PAIRS[7] == (1, 2)
    assert sm.PAIRS[27] == (6, 7)


def test_outer_product_entries():
    components = sm.outer_product(tone({0: (1, 2), 1: (3, -1)}))
    assert components[0] == 5 and components[1] == 10
    # (1 + 2j) * conj(3 - 1j) = 1 + 7j
    assert components[8:10] == [1, 7]
    assert all(v == 0 for v in components[10:])


def test_word_and_subchannel_of_index():
    assert sm.word_of(0, 0xFFF) == 127
    assert sm.word_of(1, 0x7FF) == 191
    assert sm.word_of(1, 0xFFF) == 191
    assert sm.word_of(1, 0x820) == 129
    assert sm.subchannel_of_word(127) == 15
    assert sm.subchannel_of_word(129) == 0
    assert sm.subchannel_of_word(191) == 7


# ============================================================================
# Detector
# ============================================================================

def test_normalization_shift():
    for value, expected in ((1, -14), (0x4000, 0), (0x7FFF, 0),
                            (0x8000, 1), (1 << 22, 8)):
        components = [0] * 64
        components[3] = value
        assert detect(components).shift == expected, value
    assert detect([0] * 64).shift == 0


def test_start_vector_signs():
    # Re R'[0][1] < 0, Re R'[0][2] = 0, Re R'[1][2] > 0
    tones = [tone({0: (20, 0), 1: (-20, 0), 2: (0, 0)}),
             tone({1: (0, 0), 2: (20, 0)}),
             tone({3: (10, 10), 4: (10, 10)})]
    result = detect(sm.group_components(tones))
    if START_RULE == "sign":
        # k=1: -400 -> -1; k=2: 0 + (-1)(0) = 0 -> +1; k=3: 0 -> +1
        assert result.start_signs[:4] == (1, -1, 1, 1)


def check_orthogonal_start():
    tones = [tone({0: (100, 0)})]
    tones += [tone({c: (17, 0) for c in range(1, 8)}) for _ in range(31)]
    components = sm.group_components(tones)
    result = detect(components)
    eigenvalue = largest_eigenvalue(components)
    assert result.trace == 72713
    assert round(eigenvalue) == 7 * 8959 == 62713
    assert abs(result.estimate() - eigenvalue) / eigenvalue < 1e-4, \
        "estimate %.1f against %.1f" % (result.estimate(), eigenvalue)
    assert result.dominant
    return result, eigenvalue


def test_orthogonal_start_case():
    result, eigenvalue = check_orthogonal_start()
    print("orthogonal start: trace %d, largest eigenvalue %.0f, estimate %.2f, "
          "p/q / tr_n = %.4f, dominant %d"
          % (result.trace, eigenvalue, result.estimate(),
             result.p / result.q / result.trace_normalized, result.dominant))


def test_start_rule_mutant_is_caught():
    global START_RULE
    if START_RULE != "sign":
        return
    START_RULE = "column"
    try:
        check_orthogonal_start()
    except AssertionError:
        return
    finally:
        START_RULE = "sign"
    raise AssertionError("column start vector passed the orthogonal case")


def test_sign_start_blind_spot():
    # Strong source 20 * (0,...,0,1,-1), weak source 8 * (1,...,1) with
    # orthogonal codes: every greedy sign is +1, so x0 is orthogonal to the
    # dominant eigenvector and the estimate is the second eigenvalue.
    first = [(-1) ** bin(1 & t).count("1") for t in range(32)]
    second = [(-1) ** bin(2 & t).count("1") for t in range(32)]
    tones = [[(8 * second[t], 0)] * 6 + [(8 * second[t] + 20 * first[t], 0),
                                         (8 * second[t] - 20 * first[t], 0)]
             for t in range(32)]
    components = sm.group_components(tones)
    eigenvalue = largest_eigenvalue(components)
    result = detect(components)
    assert round(eigenvalue) == 25600 and result.trace == 41984
    if START_RULE == "sign":
        assert result.start_signs == (1,) * 8
        assert result.estimate() == 16384.0 and not result.dominant


def test_zero_word_never_dominant():
    for tau, tr_min in ((0, 0), (0x8000, 0), (0xFFFF, 0x100)):
        result = detect([0] * 64, tau, tr_min)
        assert result.trace == 0 and result.q == 0 and not result.dominant


def test_trace_minimum_boundary():
    components = sm.group_components([tone({c: (1, 0) for c in range(8)})] * 32)
    assert detect(components, 0x8000, 256).dominant
    assert not detect(components, 0x8000, 257).dominant


def test_tau_limit_boundary():
    tones = [tone({0: (40, 0), 1: (0, 30)}), tone({0: (-5, 3), 1: (20, 20)})]
    components = sm.group_components(tones * 8)
    limit = sm.critical_tau(detect(components, 0, 0))
    assert detect(components, limit, 0).dominant
    assert not detect(components, limit + 1, 0).dominant


def random_tones(rng, count, rank):
    if rank == 0:
        amplitude = int(rng.integers(1, 129))
        x = (rng.integers(-amplitude, amplitude, size=(count, 8))
             + 1j * rng.integers(-amplitude, amplitude, size=(count, 8)))
    else:
        mixing = rng.normal(size=(8, rank)) + 1j * rng.normal(size=(8, rank))
        power = 10 ** -rng.uniform(0, 1.5, size=rank)
        power[0] = 1.0
        sources = (rng.normal(size=(rank, count))
                   + 1j * rng.normal(size=(rank, count))) * np.sqrt(power)[:, None]
        x = (mixing @ sources).T
        level = rng.choice([0.0, 0.01, 0.1])
        x = x + level * np.abs(x).std() * (rng.normal(size=x.shape)
                                           + 1j * rng.normal(size=x.shape))
        peak = max(np.abs(x.real).max(), np.abs(x.imag).max())
        x = x * rng.uniform(1, 127) / peak
    real = np.clip(np.round(x.real), -128, 127).astype(int)
    imag = np.clip(np.round(x.imag), -128, 127).astype(int)
    return [[(int(real[t, c]), int(imag[t, c])) for c in range(8)]
            for t in range(count)]


CATEGORIES = [("rank 1", (1,)), ("rank 2", (2,)), ("rank 3 to 4", (3, 4)),
              ("rank 5 to 8", (5, 6, 7, 8)), ("noise-like", (0,))]


def accuracy_table(trials, seed=2024):
    rng = np.random.default_rng(seed)
    rows = {name: [] for name, _ in CATEGORIES}
    flips = {name: 0 for name, _ in CATEGORIES}
    worst_bound = 0.0
    for n in range(trials):
        name, ranks = CATEGORIES[n % len(CATEGORIES)]
        rank = int(rng.choice(ranks))
        count = int(rng.integers(1, 129))
        components = sm.group_components(random_tones(rng, count, rank))
        result = detect(components, 0x8000, 0)
        eigenvalue = largest_eigenvalue(components)
        if eigenvalue <= 0:
            continue
        estimate = result.estimate()
        worst_bound = max(worst_bound, estimate / eigenvalue - 1)
        rows[name].append(abs(estimate - eigenvalue) / eigenvalue)
        exact = eigenvalue * 2 ** 16 >= 0x8000 * sum(components[:8])
        flips[name] += int(exact != result.dominant)
    return rows, flips, worst_bound


def format_accuracy(rows, flips):
    lines = ["category        matrices   >1%      >5%      >10%     worst    "
             "bit differs at TAU 0x8000"]
    total = []
    for name, errors in rows.items():
        errors = np.array(errors)
        total.append(errors)
        lines.append("%-14s  %8d  %6.2f%%  %6.2f%%  %6.2f%%  %6.2f%%  %d"
                     % (name, len(errors), 100 * (errors > 0.01).mean(),
                        100 * (errors > 0.05).mean(),
                        100 * (errors > 0.10).mean(), 100 * errors.max(),
                        flips[name]))
    errors = np.concatenate(total)
    lines.append("%-14s  %8d  %6.2f%%  %6.2f%%  %6.2f%%  %6.2f%%  %d"
                 % ("all", len(errors), 100 * (errors > 0.01).mean(),
                    100 * (errors > 0.05).mean(), 100 * (errors > 0.10).mean(),
                    100 * errors.max(), sum(flips.values())))
    return "\n".join(lines)


def test_detector_against_eigenvalues():
    rows, flips, worst_bound = accuracy_table(ACCURACY_TRIALS)
    table = format_accuracy(rows, flips)
    print(table)
    os.makedirs(os.path.dirname(REPORT), exist_ok=True)
    with open(REPORT, "w") as handle:
        handle.write("Four-iteration estimate p/q * 2^s against numpy eigvalsh, "
                     "%d random matrices, start rule %s\n\n%s\n"
                     % (ACCURACY_TRIALS, START_RULE, table))

    # A Rayleigh quotient never exceeds the largest eigenvalue, apart from
    # the truncation of R' and of the iterates.
    assert worst_bound < 2 ** -10, worst_bound
    assert max(rows["rank 1"]) < 0.01
    assert np.mean(np.array(rows["rank 2"]) > 0.05) < 0.05


def test_register_widths():
    rng = np.random.default_rng(5)
    cases = [sm.group_components([tone({c: (-128, -128) for c in range(8)})]
                                 * 128)]
    cases += [sm.group_components(random_tones(rng, 128, r % 9))
              for r in range(60)]
    for components in cases:
        result = detect(components)
        diagonal_shift = result.shift
        normalized = [sm.shift(v, diagonal_shift) for v in components]
        assert all(-(1 << 15) <= v < 1 << 15 for v in normalized)
        for y in result.y_parts:
            assert all(-(1 << 35) <= part < 1 << 35 for pair in y for part in pair)
        assert -(1 << 55) <= result.p < 1 << 55
        assert 0 <= result.q < 1 << 35
        assert result.trace < 1 << 27
    assert detect(cases[0]).trace == 1 << 25


# ============================================================================
# Mask, class and records
# ============================================================================

def test_subchannel_mask():
    mask = sm.subchannel_mask
    assert mask(0, 0, 2, 0) == 0x000F
    assert mask(0, 12, 2, 0) == 0xF000
    assert mask(0, 14, 2, 0) == 0xC000
    assert mask(0, 0, 4, 0) == 0xFFFF
    assert mask(0, 0, 5, 16) == 0x7FFF
    assert mask(0, 0, 4, 17) == 0xFFFC
    assert mask(0, 0, 4, 24) == 0x3FFF
    assert mask(0, 0, 4, 25) == 0xFFFF
    assert mask(0, 4, 3, 3) == 0x0FB0
    assert mask(0, 4, 3, 9) == 0x0FC0
    assert mask(0, 8, 3, 12) == 0x3F00
    assert mask(0, 8, 3, 13) == 0xFF00
    assert mask(0, 3, 1, 1) == 0x0018
    assert mask(0, 3, 0, 1) == 0x0008
    assert mask(0, 0, 2, 5) == 0x000F
    assert mask(0, 0, 6, 0) == 0 and mask(0, 0, 7, 1) == 0
    assert mask(1, 0, 3, 0) == 0xFF0000
    assert mask(1, 4, 3, 0) == 0xF00000
    assert mask(1, 4, 2, 2) == 0xD00000
    assert mask(1, 0, 4, 20) == 0x3F0000
    assert mask(1, 8, 0, 0) == 0
    assert mask(1, 7, 1, 0) == 0x800000


def test_color_class():
    bitmap = 1 << 0x2A | 1 << 0x3F | 1 << 0x1F | 1 << 0x20
    assert sm.color_class(0x2A, 0x2A, bitmap) == sm.CLASS_OWN
    assert sm.color_class(0x3F, 0x2A, bitmap) == sm.CLASS_SRG
    assert sm.color_class(0x1F, 0x2A, bitmap) == sm.CLASS_SRG
    assert sm.color_class(0x20, 0x2A, bitmap) == sm.CLASS_SRG
    assert sm.color_class(0x21, 0x2A, bitmap) == sm.CLASS_FOREIGN

    # Color 0 is own whatever the own color and bit 0 of the bitmap
    assert sm.color_class(0x00, 0x2A, bitmap) == sm.CLASS_OWN
    assert sm.color_class(0x00, 0x2A, bitmap | 1) == sm.CLASS_OWN
    assert sm.color_class(0x00, 0x00, 0) == sm.CLASS_OWN
    assert sm.color_class(0x00, 0x00, 1) == sm.CLASS_OWN
    assert sm.color_class(0x2A, 0x00, bitmap | 1) == sm.CLASS_SRG
    assert sm.color_class(0x21, 0x00, bitmap | 1) == sm.CLASS_FOREIGN


def test_record_layout():
    assert sm.window_record(1, 0x05, 0x03, 0x01, 7) == 0x41C1000100030005
    assert sm.window_record(0, 0xFFFF, 0xFFFF, 0xFFFF, 0xFF) == 0x7FC0FFFFFFFFFFFF
    assert sm.usig_record(0x800001, 0x000100, 2, 1) == 0x8044000100800001
    fields = sm.decode_record(0x8044000100800001)
    assert fields["usig_class"] == 2 and fields["reuse"] == 0x100
    assert fields["obss"] == 0x800001 and fields["sequence"] == 1


def test_registers_of_config():
    registers = dict(Config(w=4, en1=0, srg_bitmap=1 << 63 | 1).registers())
    assert registers[0x004] == 0x31
    assert registers[0x00C] == 1 and registers[0x010] == 0x80000000
    assert dict(Config().registers())[0x004] == 0x03


# ============================================================================
# Block model
# ============================================================================

def group(model, radio, word, tones, last=False, first=0):
    local = word - sm.RADIO_FIRST_WORD[radio]
    for t, chains in enumerate(tones):
        model.tone(radio, local << 5 | (first + t), sm.pack_beat(chains),
                   last and t == len(tones) - 1)


def constant(value, count, chains=range(8)):
    return [tone({c: value for c in chains})] * count


def test_group_closing():
    model = Model(Config(w=1), start_rule=START_RULE)
    group(model, 0, 5, constant((1, 0), 10))
    model.tone(1, 0x820, sm.pack_beat(tone({0: (2, 0)})))
    group(model, 0, 5, constant((1, 0), 22), first=10)
    group(model, 0, 6, constant((3, 0), 1))
    group(model, 0, 6, constant((3, 0), 31), first=1)
    group(model, 0, 6, constant((3, 0), 1), first=0)
    group(model, 0, 9, constant((0, 1), 1), last=True)
    words = model.reports[0].valid
    results = model.reports[0].results
    assert words == {5, 6, 9}
    assert results[5].trace == 32 * 8
    assert results[6].trace == 33 * 8 * 9
    assert results[9].trace == 8
    report = model.report()
    assert report & 0xFFFF == 0
    assert model.windows[1].words[129][0] == 4


def test_dropped_beat_leaves_group_open():
    model = Model(Config(en1=0, w=1), start_rule=START_RULE)
    group(model, 0, 5, constant((1, 0), 12))
    model.tone(1, 0x83F, sm.pack_beat(tone({0: (2, 0)})), last=True)
    assert model.open_group["radio"] == 0 and model.open_group["word"] == 5
    assert model.closes == 0 and model.stats["dropped"] == 1
    group(model, 0, 5, constant((1, 0), 20), first=12)
    assert model.open_group is None and model.closes == 1
    assert model.windows[0].words[5][0] == 32

    # Own radio disabled with its group open: discarded, never stored
    model.apply_config(Config(en0=0, en1=1, w=1))
    group(model, 1, 130, constant((1, 0), 12))
    model.tone(0, 0x0BF, sm.pack_beat(tone({0: (2, 0)})), last=True)
    assert model.open_group["radio"] == 1 and model.closes == 1
    model.apply_config(Config(en0=0, en1=0, w=1))
    assert model.open_group is None
    group(model, 1, 130, constant((1, 0), 20), first=12)
    assert model.open_group is None and model.closes == 1
    assert model.stats["dropped"] == 22 and model.windows[1] is None


def test_storage_wraps_at_24_bits():
    model = Model(Config(w=1), start_rule=START_RULE)
    for _ in range(9):
        group(model, 0, 0, constant((-128, -128), 32))
    stored = model.windows[0].words[0]
    assert stored[0] == sm.to_signed(9 * 32 * 32768, 24) == -(1 << 23) + (1 << 20)


def test_settings_apply_at_window_start():
    model = Model(Config(w=2, tau=0xA000), start_rule=START_RULE)
    pair = [tone({0: (25, 0)}), tone({1: (0, 25)})]
    group(model, 0, 2, pair * 4)
    model.apply_config(Config(w=1, tau=0x6000))
    group(model, 0, 2, pair * 4, last=True)
    assert not model.reports
    group(model, 0, 2, pair * 4, last=True)
    assert model.reports[0].snapshot.tau == 0xA000
    assert not model.reports[0].results[2].dominant
    model.report()
    group(model, 0, 2, pair * 4, last=True)
    assert model.reports[0].snapshot.tau == 0x6000
    assert model.reports[0].results[2].dominant


LATE = Config(w=4, own_color=0x2A, energy_thr=0x1E000, obss_pd_thr=0x30000,
              ndom=4)


def late_symbol(model, with_ppdu):
    # 8 chains at |x|^2 = 288, 16 tones per subchannel: 36,864 per symbol
    if with_ppdu:
        for s in range(4, 8):
            group(model, 0, 8 * s, constant((12, 12), 16))
    group(model, 0, 120, constant((0, 0), 1), last=True)


def late_ppdu(stale_low):
    model = Model(LATE, start_rule=START_RULE, stale_low=stale_low)
    for _ in range(4):
        late_symbol(model, False)
    model.sync()
    for k in range(3):
        late_symbol(model, False)
    model.usig(0, 4, 2, 0x05, sr=3)
    after_usig = model.flag_reuse()
    late_symbol(model, True)
    window_k = sm.decode_record(model.report())
    after_k = model.flag_reuse()
    for _ in range(4):
        late_symbol(model, True)
    window_next = sm.decode_record(model.report())
    return model, after_usig, window_k, after_k, window_next


def test_late_usig_marks_window_old():
    model, after_usig, window_k, after_k, window_next = late_ppdu(False)
    energy = model.window_results[1]["subchannels"][4]["energy"]
    assert energy == 36864 and energy * 10 == 3 * LATE.energy_thr
    assert model.window_results[2]["subchannels"][4]["energy"] * 10 \
        == 12 * LATE.energy_thr
    assert window_k["obss"] == 0x00F0 and window_k["reuse"] == 0
    assert after_usig == 0 and after_k == 0
    assert window_next["obss"] == 0x00F0 and window_next["reuse"] == 0x00F0
    assert model.flag_reuse() == 0x00F0


def test_literal_low_reading_grants_reuse_early():
    # Section 6.1 keeps low_s from before the PPDU, so the old report alone
    # would open reuse. The model clears low_s at a U-SIG instead.
    _, _, window_k, after_k, _ = late_ppdu(True)
    assert window_k["reuse"] == 0
    assert after_k == 0x00F0


def test_usig_before_report_counts_two_windows():
    model = Model(LATE, start_rule=START_RULE)
    for _ in range(4):
        late_symbol(model, True)
    assert len(model.reports) == 1
    model.usig(0, 4, 2, 0x05, sr=3)
    assert model.old[4:8] == [2] * 4
    first = sm.decode_record(model.report())
    for _ in range(4):
        late_symbol(model, False)
    second = sm.decode_record(model.report())
    for _ in range(4):
        late_symbol(model, False)
    third = sm.decode_record(model.report())
    assert first["obss"] == 0xF0 and second["obss"] == 0xF0
    assert third["obss"] == 0


def test_enable_clear_abandons_window():
    model = Model(LATE, start_rule=START_RULE)
    model.usig(1, 0, 1, 0x05, sr=0)
    assert model.old[16:18] == [1, 1]
    group(model, 1, 130, constant((5, 5), 4))
    model.apply_config(Config(en1=0))
    assert model.open_group is None and model.windows[1] is None
    assert model.old[16:18] == [0, 0]
    group(model, 1, 130, constant((5, 5), 4), last=True)
    assert model.stats["dropped"] == 4 and model.stats["tones"] == 8
    assert not model.reports
    model.usig(1, 0, 0, 0x05, sr=0)
    assert model.old[16] == 0
    model.apply_config(Config(en1=1))
    assert model.windows[1].lasts == 0 and model.windows_open(1) == 1


def test_flag_port_owes_one_record():
    model = Model(LATE, start_rule=START_RULE)
    model.set_ready(False)
    model.usig(0, 0, 0, 0x05)
    model.usig(0, 1, 0, 0x05)
    model.usig(0, 2, 0, 0x2A)
    model.usig(0, 3, 0, 0x06)
    assert model.records == [] and model.owed
    model.set_ready(True)
    first, second = model.records
    assert sm.decode_record(first.value)["obss"] == 0x1
    assert sm.decode_record(second.value)["obss"] == 0xB
    assert [r.sequence for r in model.records] == [0, 1]
    assert sm.decode_record(second.value)["usig_class"] == sm.CLASS_FOREIGN


def test_color_zero_usig_clears_like_own():
    # Energy 36,864 per window lies between the thresholds, so OBSS stays set
    # and reuse is granted once the old count has run out.
    config = Config(en1=0, w=1, own_color=0x2A, srg_bitmap=1 | 1 << 0x11,
                    energy_thr=0x8000, obss_pd_thr=0x10000, ndom=0)
    model = Model(config, start_rule=START_RULE)

    def window():
        for s in range(4, 8):
            group(model, 0, 8 * s, constant((12, 12), 16))
        group(model, 0, 120, constant((0, 0), 1), last=True)
        return sm.decode_record(model.report())

    assert model.usig(0, 4, 2, 0x11, sr=15) == (0x00F0, sm.CLASS_SRG)
    assert window()["reuse"] == 0
    assert window()["reuse"] == 0x00F0
    assert model.usig(0, 2, 2, 0x15, sr=3) == (0x003C, sm.CLASS_FOREIGN)
    assert model.flag_obss() == 0x00FC and model.flag_reuse() == 0x00C0

    mask, usig_class = model.usig(0, 4, 2, 0x00, sr=3)
    assert mask == 0x00F0 and usig_class == sm.CLASS_OWN
    assert model.flag_obss() == 0x000C and model.flag_reuse() == 0
    assert model.sr[4:8] == [0] * 4 and model.old[4:8] == [0] * 4
    assert model.low[4:8] == [0] * 4
    record = sm.decode_record(model.records[-1].value)
    assert record["usig_class"] == sm.CLASS_OWN and record["obss"] == 0x000C
    assert model.stats["usig"] == 3 and model.stats["usig_obss"] == 2
    after = window()
    assert after["obss"] == 0x000C and after["reuse"] == 0

    # With OWN_COLOR 0 and bit 0 set the same holds, and the bit grants no
    # other color anything
    model.apply_config(replace(config, own_color=0))
    assert model.usig(0, 4, 0, 0x00, sr=3)[1] == sm.CLASS_OWN
    assert model.usig(0, 5, 0, 0x2A, sr=3)[1] == sm.CLASS_FOREIGN
    assert model.flag_obss() == 0x002C and model.stats["usig_obss"] == 3

    # One owed record carries the class of the last U-SIG, color 0 or not
    for colors, last_class in (((0x00, 0x15), sm.CLASS_FOREIGN),
                               ((0x15, 0x00), sm.CLASS_OWN)):
        model.set_ready(False)
        model.usig(0, 8, 0, 0x15)
        model.usig(0, 9, 0, colors[0])
        model.usig(0, 10, 0, colors[1])
        model.set_ready(True)
        record = sm.decode_record(model.records[-1].value)
        assert record["usig_class"] == last_class
        assert record["obss"] >> 8 & 7 == (0x5 if colors[1] else 0x3)


def test_window_record_waits_behind_usig_record():
    model = Model(Config(w=1), start_rule=START_RULE)
    model.set_ready(False)
    model.usig(0, 0, 0, 0x05)
    group(model, 1, 128, constant((1, 1), 1), last=True)
    group(model, 0, 0, constant((1, 1), 1), last=True)
    model.sync()
    model.usig(0, 1, 0, 0x05)
    model.set_ready(True)
    kinds = [(r.kind, r.radio) for r in model.records]
    assert kinds == [(2, 0), (2, 0), (1, 0), (1, 1)]


# ============================================================================
# Case files
# ============================================================================

def test_case_files_are_current():
    for name in ("dominance.hex", "usig_mask.hex", "scenarios.hex"):
        assert os.path.isfile(os.path.join(CASES, name)), name + " missing"
    with tempfile.TemporaryDirectory() as folder:
        subprocess.run([sys.executable, os.path.join(HERE, "gen_cases.py"),
                        "--out", folder], check=True, stdout=subprocess.DEVNULL)
        for name in sorted(os.listdir(folder)):
            assert filecmp.cmp(os.path.join(folder, name),
                               os.path.join(CASES, name), shallow=False), \
                name + " differs from the generator's output"


def test_case_file_format():
    known = {0x00, 0x01, 0x02, 0x03, 0x04, 0x05, 0x06, 0x07, 0x08, 0x09, 0x0A,
             0x0B, 0x0C, 0x0D, 0x0E}
    for name in ("dominance.hex", "usig_mask.hex", "scenarios.hex"):
        with open(os.path.join(CASES, name)) as handle:
            lines = handle.read().splitlines()
        assert lines[0].startswith("// Generated by model/gen_cases.py")
        data = [text for text in lines if not text.startswith("//")]
        assert data[0] == "%048x" % (0xCA << 184 | 1 << 128)
        assert data[-1] == "0" * 48
        for text in data:
            assert len(text) == 48 and int(text, 16) >= 0, text
        ops = [int(text, 16) >> 184 for text in data[1:]]
        assert set(ops) <= known, name
        assert ops.count(0) == 1


# ============================================================================
# Runner
# ============================================================================

def main():
    global START_RULE, ACCURACY_TRIALS
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutant", choices=["column", "flipped"],
                        help="run every check with a wrong start-vector rule")
    parser.add_argument("--trials", type=int, default=ACCURACY_TRIALS)
    options = parser.parse_args()
    if options.mutant:
        START_RULE = options.mutant
    ACCURACY_TRIALS = options.trials

    tests = [(name, value) for name, value in globals().items()
             if name.startswith("test_") and callable(value)]
    passed = failed = 0
    for name, function in tests:
        try:
            function()
        except Exception:
            failed += 1
            print("FAIL %s" % name)
            traceback.print_exc(limit=2)
        else:
            passed += 1
            print("pass %s" % name)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
