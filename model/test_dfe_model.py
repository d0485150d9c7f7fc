"""Hand-worked checks of the Hoiho-DFE reference model."""

import re
from pathlib import Path

import pytest

import dfe_model as model

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
CASE_NAMES = ["model_workload", "model_stress", "model_blockstart"]
KINDS = [("samples", model.SAMPLE_DIGITS), ("coef", model.REGISTER_DIGITS),
         ("decisions", model.DECISION_DIGITS)]


def single_symbol_rails(length, rail, n, value):
    x = [[0] * length for _ in range(model.RAILS)]
    x[rail][n] = value
    return x


def identity_set(taps=model.TAPS):
    # y[o][n] = x[o][n], because (64 * x + 32) >> 6 = x
    cset = model.zero_set(taps)
    for o in range(model.RAILS):
        cset.taps[o][o][0] = 64
    return cset


def beats_of(symbols):
    return model.pack_stream(symbols)


def unpack_decisions(words):
    return [word >> (4 * k) & 0xF for word in words for k in range(model.SYMBOLS_PER_BEAT)]


# arithmetic

def test_single_tap():
    cset = model.zero_set()
    cset.taps[2][1][1] = 5
    y = model.filter_block(single_symbol_rails(8, 1, 3, 13), cset)

    # 5 * 13 = 65, (65 + 32) >> 6 = 1, one symbol after the sample
    expected = [[0] * 8 for _ in range(model.RAILS)]
    expected[2][4] = 1
    assert y == expected

    cset = model.zero_set()
    cset.taps[0][3][0] = 63
    y = model.filter_block(single_symbol_rails(4, 3, 0, 100), cset)
    # 6300 / 64 = 98.4
    assert y[0] == [98, 0, 0, 0]


@pytest.mark.parametrize("tap, sample, expected", [
    (1, 32, 1),      # +0.5 rounds up
    (-1, 32, 0),     # -0.5 rounds up to 0
    (3, 32, 2),      # +1.5
    (-3, 32, -1),    # -1.5
    (1, 31, 0),      # +0.48
    (-1, 33, -1),    # -0.52
    (-1, 95, -1),    # -1.48
    (-1, 97, -2),    # -1.52
])
def test_rounding(tap, sample, expected):
    cset = model.zero_set()
    cset.taps[0][0][0] = tap
    y = model.filter_block(single_symbol_rails(1, 0, 0, sample), cset)
    assert y[0][0] == expected
    assert model.round_shift(tap * sample) == expected


def test_saturation():
    assert model.saturate(2047) == 2047
    assert model.saturate(2048) == 2047
    assert model.saturate(-2048) == -2048
    assert model.saturate(-2049) == -2048

    # With four taps of -64 on every input and samples of -128 the sum
    # reaches 16 * 8192 = 131072, which gives 2048 before saturation.
    cset = model.zero_set(taps=4)
    cset.taps = [[[-64] * 4 for _ in range(4)] for _ in range(4)]
    cset.check_range()
    x = [[-128] * 6 for _ in range(model.RAILS)]
    assert model.filter_block(x, cset)[0] == [512, 1024, 1536, 2047, 2047, 2047]


def test_three_taps_never_saturate():
    # 12 * 8192 = 98304 gives 1536, and 12 * -8128 = -97536 gives -1524
    cset = model.zero_set()
    cset.taps = [[[-64] * 3 for _ in range(4)] for _ in range(4)]
    assert model.filter_block([[-128] * 4 for _ in range(4)], cset)[1] == [512, 1024, 1536, 1536]
    assert model.filter_block([[127] * 4 for _ in range(4)], cset)[1] == [-508, -1016, -1524, -1524]
    assert model.extreme_y(3) == (-1524, 1536)


def test_threshold_compare():
    thresholds = [-5, -4, -2048, 2047] + [0] * 12
    cmp = model.compare([-5, -4, 2047, -2048], thresholds)
    assert cmp[0][:4] == [1, 0, 1, 0]
    assert cmp[1][:4] == [1, 1, 1, 0]
    assert cmp[2][:4] == [1, 1, 1, 1]
    assert cmp[3][:4] == [0, 0, 1, 0]


# decision loop and blocks

def test_sel_is_zero_at_block_start():
    cset = identity_set()
    cset.thresholds = [0] * 16
    cset.thresholds[0] = 25
    cset.thresholds[15] = -15

    # Block 0 leaves its warm-up in 0000, reaches 1111 on the first beat
    # (y = 30) and holds there because thr[15] = -15. Block 1 starts again
    # from sel = 0, where no rail reaches 25, and stays in 0000.
    symbols = [[30] * 4] * 8 + [[-10, 0, 10, 20]] * (59 * 8)
    words = model.decide_stream(beats_of(symbols), cset)
    assert words == [0xFFFFFFFF] * 30 + [0] * 30

    block_1 = model.split_blocks(beats_of(symbols))[1]
    assert model.decide_block(model.block_rails(block_1), cset)[0] == 0


def test_block_split():
    beats = list(range(1, 91))
    blocks = model.split_blocks(beats)
    assert blocks == [[0, 0] + list(range(1, 31)),
                      [29, 30] + list(range(31, 61)),
                      [59, 60] + list(range(61, 91))]

    blocks = model.split_blocks(list(range(1, 66)))
    assert len(blocks) == 3
    assert blocks[2] == [59, 60, 61, 62, 63, 64, 65]


def test_warmup_overlap():
    cset = model.zero_set()
    cset.taps[0][0][2] = 64

    # rail 0 decides the sample two symbols back, across block boundaries
    count = 90 * 8
    symbols = [[5 if m % 3 == 0 else -5, 0, 0, 0] for m in range(count)]
    decisions = unpack_decisions(model.decide_stream(beats_of(symbols), cset))

    expected = []
    for m in range(count):
        bit = 1 if m < 2 or (m - 2) % 3 == 0 else 0
        expected.append(0b1110 | bit)
    assert decisions == expected


def test_warmup_decisions_dropped():
    cset = identity_set()

    # 37 beats: one full block and a partial one
    count = 37 * 8
    pattern = [(m * 7 + m // 5) % 16 for m in range(count)]
    symbols = [[9 if p >> r & 1 else -9 for r in range(4)] for p in pattern]
    words = model.decide_stream(beats_of(symbols), cset)
    assert len(words) == 37
    assert unpack_decisions(words) == pattern


def test_set_per_block():
    ones = model.zero_set()
    ones.thresholds = [-2048] * 16
    zeros = model.zero_set()
    zeros.thresholds = [2047] * 16

    words = model.decide_stream([0] * 95, [ones, zeros], [1, 0, 0, 1])
    assert words == [0] * 30 + [0xFFFFFFFF] * 60 + [0] * 5
    with pytest.raises(ValueError):
        model.decide_stream([0] * 95, [ones, zeros], [1, 0, 0])


def test_taps_two():
    registers = [0] * model.REGISTER_COUNT
    registers[model.tap_address(1, 3, 1)] = 0x40
    registers[model.tap_address(1, 3, 2)] = 0x3F
    cset = model.registers_to_set(registers, taps=2)
    assert cset.tap_count == 2
    assert cset.taps[1][3] == [0, -64]

    # -640 / 64 = -10 exactly after the half is added and floored (-9.5)
    y = model.filter_block(single_symbol_rails(4, 3, 1, 10), cset)
    assert y[1] == [0, 0, -10, 0]

    assert model.set_to_registers(cset) == [0x40 if a == model.tap_address(1, 3, 1) else 0
                                            for a in range(model.REGISTER_COUNT)]
    assert model.extreme_y(2) == (-1016, 1024)


def test_taps_two_cases(tmp_path, capsys):
    model.main(["cases", "--out", str(tmp_path), "--seed", "3", "--beats", "64", "--taps", "2"])
    for name in CASE_NAMES:
        registers = model.read_hex(tmp_path / f"{name}.coef.hex", model.REGISTER_DIGITS)
        for address in range(0x40):
            if address % 4 >= 2:
                assert registers[address] == 0
        assert any(registers[address] for address in range(0x40))
        assert len(model.read_hex(tmp_path / f"{name}.decisions.hex", model.DECISION_DIGITS)) == 64


# formats

def test_register_fields():
    assert model.tap_address(2, 1, 0) == 0x24
    assert model.tap_address(3, 3, 2) == 0x3E

    cset = model.zero_set()
    cset.taps[0][0][0] = -1
    cset.taps[0][0][1] = -64
    cset.taps[0][0][2] = 63
    cset.thresholds[0] = -1
    cset.thresholds[1] = -2048
    cset.thresholds[15] = 2047
    registers = model.set_to_registers(cset)
    assert registers[0:4] == [0x7F, 0x40, 0x3F, 0]
    assert registers[0x40:0x42] == [0xFFF, 0x800]
    assert registers[0x4F] == 0x7FF
    assert model.registers_to_set(registers) == cset

    # bits above a field are ignored
    registers[0x05] = 0xFF85
    registers[0x41] = 0xF123
    cset = model.registers_to_set(registers)
    assert cset.taps[0][1][1] == 5
    assert cset.thresholds[1] == 0x123

    cset.taps[0][0][0] = 64
    with pytest.raises(ValueError):
        model.set_to_registers(cset)


def test_packing():
    symbols = [[1, -1, 127, -128]] + [[0] * 4] * 6 + [[2, 0, 0, 0]]
    beat = model.pack_beat(symbols)
    assert beat == (0x00000002 << 224) | 0x807FFF01
    assert model.unpack_beat(beat) == symbols
    assert model.pack_decisions([1, 2, 3, 4, 5, 6, 7, 8]) == 0x87654321


def test_hex_reader(tmp_path):
    good = tmp_path / "good.hex"
    good.write_text("// header\n0123\n\nabcd // note\n")
    assert model.read_hex(good, 4) == [0x0123, 0xABCD]

    for text in ["0123\nzz12\n", "012\n", "01234\n", "@10\n0123\n"]:
        bad = tmp_path / "bad.hex"
        bad.write_text(text)
        with pytest.raises(ValueError):
            model.read_hex(bad, 4)


def test_sizes_match_package():
    text = (ROOT / "rtl" / "dfe_pkg.sv").read_text()
    package = {name: int(value) for name, value in
               re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text)}
    for name in ["TAPS", "RAILS", "SAMPLE_BITS", "TAP_BITS", "Y_BITS", "THRESHOLDS",
                 "SYMBOLS_PER_BEAT", "BLOCK_BEATS", "WARMUP_BEATS", "NEW_BEATS",
                 "BLOCK_SYMBOLS", "WARMUP_SYMBOLS"]:
        assert package[name] == getattr(model, name), name


# committed cases

def read_case(name):
    return {kind: model.read_hex(CASES / f"{name}.{kind}.hex", digits) for kind, digits in KINDS}


@pytest.mark.parametrize("name", CASE_NAMES)
def test_cases_regenerate(name, tmp_path, capsys):
    header = (CASES / f"{name}.samples.hex").read_text().splitlines()[0]
    command = header.split()
    assert command[:3] == ["//", "model/dfe_model.py", "cases"]
    model.main(command[2:] + ["--out", str(tmp_path)])

    for kind, _ in KINDS:
        file_name = f"{name}.{kind}.hex"
        assert (tmp_path / file_name).read_bytes() == (CASES / file_name).read_bytes(), file_name


@pytest.mark.parametrize("name", CASE_NAMES)
def test_cases_decide(name, tmp_path):
    out = tmp_path / "decisions.hex"
    model.main(["decide", "--samples", str(CASES / f"{name}.samples.hex"),
                "--coef", str(CASES / f"{name}.coef.hex"), "--out", str(out)])
    case = read_case(name)
    assert model.read_hex(out, model.DECISION_DIGITS) == case["decisions"]
    assert len(case["decisions"]) == len(case["samples"])
    assert len(case["coef"]) == model.REGISTER_COUNT


def test_workload_is_varied():
    case = read_case("model_workload")
    decisions = unpack_decisions(case["decisions"])
    counts = [decisions.count(value) for value in range(16)]
    assert min(counts) >= 0.03 * len(decisions), counts
    for r in range(model.RAILS):
        ones = sum(decision >> r & 1 for decision in decisions)
        assert 0.3 <= ones / len(decisions) <= 0.7

    cset = model.registers_to_set(case["coef"])
    assert len(set(cset.thresholds)) == 16
    stats = model.case_statistics(case["samples"], cset)
    assert stats["near_threshold"] >= 100


def test_stress_reaches_the_corners():
    case = read_case("model_stress")
    cset = model.registers_to_set(case["coef"])
    stats = model.case_statistics(case["samples"], cset)
    assert stats["y_range"] == model.extreme_y(model.TAPS)
    assert stats["sample_range"] == (model.SAMPLE_MIN, model.SAMPLE_MAX)
    assert stats["half_at_threshold"] >= 10
    assert model.TAP_MIN in cset.taps[0][0] and model.TAP_MAX in cset.taps[1][0]
    assert len(set(unpack_decisions(case["decisions"]))) == 16


def variant_decisions(beats, cset, carry_sel=False, history=None):
    """Decisions of a model that breaks one rule at the start of a block.

    carry_sel keeps sel from the previous block instead of restarting at 0.
    history "stream" takes the symbols just before the warm-up as the FIR
    history, and "tile" the last symbols of block b - 8, which the same tile
    decided before.
    """
    blocks = model.split_blocks(beats)
    depth = cset.tap_count - 1
    decisions = []
    sel = 0
    for b, block in enumerate(blocks):
        x = model.block_rails(block)
        before = [[0] * depth for _ in range(model.RAILS)]
        if history == "stream" and b > 0:
            previous = model.block_rails(blocks[b - 1])
            end = model.BLOCK_SYMBOLS - model.WARMUP_SYMBOLS
            before = [rail[end - depth:end] for rail in previous]
        if history == "tile" and b >= model.TILES:
            previous = model.block_rails(blocks[b - model.TILES])
            before = [rail[-depth:] for rail in previous]

        extended = [before[i] + x[i] for i in range(model.RAILS)]
        y = model.filter_block(extended, cset)
        if not carry_sel:
            sel = 0
        for n in range(depth, len(extended[0])):
            cmp = model.compare([y[o][n] for o in range(model.RAILS)], cset.thresholds)
            decision = sum(cmp[o][sel] << o for o in range(model.RAILS))
            sel = decision
            if n - depth >= model.WARMUP_SYMBOLS:
                decisions.append(decision)
    return decisions


def test_blockstart_case_shows_a_wrong_start():
    case = read_case("model_blockstart")
    cset = model.registers_to_set(case["coef"])
    decisions = unpack_decisions(case["decisions"])
    assert variant_decisions(case["samples"], cset) == decisions

    for variant in [{"carry_sel": True}, {"history": "stream"}, {"history": "tile"}]:
        wrong = variant_decisions(case["samples"], cset, **variant)
        differing_beats = {m // 8 for m in range(len(wrong)) if wrong[m] != decisions[m]}
        assert len(differing_beats) >= 5, variant
