"""Unit tests of the reference model."""

import os
import random
import subprocess
import sys

import pytest

import menard_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
VECTOR_FILE = os.path.join(REPOSITORY, "tests", "cases", "codeword_vectors.hex")
VECTOR_SCRIPT = os.path.join(REPOSITORY, "scripts", "gen_codeword_vectors.py")

IDENTITY = [model.IDENTITY_SWAP] * model.NIBBLES
SINGLE_ONLY = [model.DISABLED_REGION] * model.REGIONS
DEVICE_EVERYWHERE = [model.Region(True, True, 0, 0xFFFF)] + [model.DISABLED_REGION] * 7


def bitwise_multiply(a, b):
    product = 0
    for bit in range(8):
        if (b >> bit) & 1:
            product ^= a << bit
    for bit in range(15, 7, -1):
        if (product >> bit) & 1:
            product ^= model.FIELD_POLYNOMIAL << (bit - 8)
    return product


def random_data(generator, count=32):
    return [generator.randrange(256) for _ in range(count)]


def random_errors(generator, count, positions=None):
    chosen = positions if positions is not None else generator.sample(range(model.SYMBOLS), count)
    return {position: generator.randrange(1, 256) for position in chosen}


def corrupt(codeword, errors):
    received = list(codeword)
    for position, value in errors.items():
        received[position] ^= value
    return received


def random_swap(generator):
    swap = []
    for _ in range(model.NIBBLES):
        fields = [0, 1, 2, 3]
        generator.shuffle(fields)
        swap.append(sum(field << (2 * i) for i, field in enumerate(fields)))
    return swap


def classic_berlekamp_massey(syndrome):
    """Textbook Berlekamp-Massey with division, for comparison."""
    locator = [1]
    previous = [1]
    length = 0
    shift = 1
    previous_delta = 1
    for step in range(len(syndrome)):
        delta = syndrome[step]
        for j in range(1, length + 1):
            if j < len(locator):
                delta ^= model.gf_mul(locator[j], syndrome[step - j])
        if delta == 0:
            shift += 1
            continue
        scale = model.gf_div(delta, previous_delta)
        adjusted = locator + [0] * max(0, len(previous) + shift - len(locator))
        for i, coefficient in enumerate(previous):
            adjusted[i + shift] ^= model.gf_mul(scale, coefficient)
        if 2 * length <= step:
            previous = locator
            previous_delta = delta
            length = step + 1 - length
            shift = 1
        else:
            shift += 1
        locator = adjusted
    return locator, length


# field

def test_field_tables():
    assert len(set(model.EXP[:255])) == 255
    assert model.EXP[0] == 1
    assert model.EXP[8] == 0x1D
    for value in range(1, 256):
        assert model.EXP[model.LOG[value]] == value


def test_field_multiply_matches_bitwise():
    for a in range(256):
        for b in range(0, 256, 7):
            assert model.gf_mul(a, b) == bitwise_multiply(a, b)


def test_field_axioms():
    generator = random.Random(1)
    for _ in range(2000):
        a, b, c = (generator.randrange(256) for _ in range(3))
        assert model.gf_mul(a, b) == model.gf_mul(b, a)
        assert model.gf_mul(a, model.gf_mul(b, c)) == model.gf_mul(model.gf_mul(a, b), c)
        assert model.gf_mul(a, b ^ c) == model.gf_mul(a, b) ^ model.gf_mul(a, c)
    for a in range(1, 256):
        assert model.gf_mul(a, model.gf_inverse(a)) == 1


def test_generator_roots():
    assert len(model.GENERATOR) == 9
    assert model.GENERATOR[8] == 1
    for root in range(8):
        assert model.poly_eval(model.GENERATOR, model.alpha_power(root)) == 0
    assert model.poly_eval(model.GENERATOR, model.alpha_power(8)) != 0


# encoder and syndromes

def test_encode_is_systematic_with_zero_syndromes():
    generator = random.Random(2)
    for _ in range(300):
        data = random_data(generator)
        codeword = model.encode(data)
        assert codeword[8:] == data
        assert model.syndromes(codeword) == [0] * 8
        assert model.classify(model.syndromes(codeword)).kind == "clean"


def test_encode_is_linear():
    generator = random.Random(3)
    for _ in range(100):
        first = random_data(generator)
        second = random_data(generator)
        mixed = [a ^ b for a, b in zip(first, second)]
        expected = [a ^ b for a, b in zip(model.encode(first), model.encode(second))]
        assert model.encode(mixed) == expected


def test_all_zero_line_is_a_codeword():
    assert model.encode([0] * 32) == [0] * 40
    assert model.encode_write_line([0] * 64, IDENTITY) == (0, 0)


def test_syndrome_word_layout():
    word = model.syndrome_word([1, 2, 3, 4, 5, 6, 7, 0x80])
    assert word == 0x8007060504030201
    assert model.syndrome_list(word) == [1, 2, 3, 4, 5, 6, 7, 0x80]


# single-symbol decode

def test_single_error_every_position():
    generator = random.Random(4)
    for position in range(model.SYMBOLS):
        for value in (1, 0x80, generator.randrange(1, 256)):
            codeword = model.encode(random_data(generator))
            received = corrupt(codeword, {position: value})
            classification = model.classify(model.syndromes(received))
            assert classification == ("single", position, value)
            assert model.fast_decode(received).corrected == codeword


def test_two_to_seven_errors_are_multiple():
    generator = random.Random(5)
    for count in range(2, 8):
        for _ in range(300):
            codeword = model.encode(random_data(generator))
            received = corrupt(codeword, random_errors(generator, count))
            assert model.classify(model.syndromes(received)).kind == "multiple"


def test_single_outside_the_shortened_code_is_multiple():
    # a syndrome of one error at position 100 is geometric but names no position of the codeword
    syndrome = [model.alpha_power(100 * i) for i in range(8)]
    assert model.classify(syndrome).kind == "multiple"
    assert model.decode_multiple(syndrome).fail


# iterative decode

def test_inversionless_locator_matches_textbook():
    generator = random.Random(6)
    for _ in range(500):
        syndrome = [generator.randrange(256) for _ in range(8)]
        locator, length = model.berlekamp_massey(syndrome)
        reference, reference_length = classic_berlekamp_massey(syndrome)
        assert length == reference_length
        scale = locator[0]
        assert scale != 0
        normalised = [model.gf_div(c, scale) for c in locator]
        reference = reference + [0] * (len(normalised) - len(reference))
        assert normalised == reference[:len(normalised)]


@pytest.mark.parametrize("count", [0, 1, 2, 3, 4])
def test_multiple_decode_round_trip(count):
    generator = random.Random(10 + count)
    for _ in range(400):
        codeword = model.encode(random_data(generator))
        errors = random_errors(generator, count)
        received = corrupt(codeword, errors)
        result = model.decode_multiple(model.syndromes(received))
        assert not result.fail
        assert result.count == count
        assert result.positions == sorted(errors)
        assert result.values == [errors[p] for p in sorted(errors)]
        assert model.apply_errors(received, result.positions, result.values) == codeword


def test_five_or_more_errors_are_detected_or_decoded_to_a_near_codeword():
    generator = random.Random(20)
    trials = 0
    detected = 0
    for count in (5, 6, 8, 12, 40):
        for _ in range(1000):
            codeword = model.encode(random_data(generator))
            received = corrupt(codeword, random_errors(generator, count))
            result = model.decode_multiple(model.syndromes(received))
            trials += 1
            if result.fail:
                detected += 1
                continue
            corrected = model.apply_errors(received, result.positions, result.values)
            assert corrected != codeword
            assert model.syndromes(corrected) == [0] * 8
            assert 1 <= result.count <= 4
    fraction = detected / trials
    print("five or more errors: %d of %d detected (%.5f)" % (detected, trials, fraction))
    assert fraction > 0.999


def test_engine_result_is_always_a_codeword():
    generator = random.Random(21)
    for _ in range(3000):
        syndrome = [generator.randrange(256) for _ in range(8)]
        result = model.decode_multiple(syndrome)
        if result.fail:
            continue
        error = [0] * model.SYMBOLS
        for position, value in zip(result.positions, result.values):
            error[position] = value
        assert model.syndromes(error) == syndrome


# DFI format and swizzle

def test_dfi_bit_order_identity():
    # logical pin 5 is data pin 5 at position 13: beat b of pin 5 is bit 40b+5
    codeword = [0] * 40
    codeword[13] = 0b10000001
    word = model.codeword_to_dfi(codeword, IDENTITY)
    assert word == (1 << 5) | (1 << (40 * 7 + 5))
    # check pin 32 (CB0) holds position 0
    codeword = [0] * 40
    codeword[0] = 0x02
    assert model.codeword_to_dfi(codeword, IDENTITY) == 1 << (40 + 32)


def test_swap_field_selects_board_pin():
    swap = list(IDENTITY)
    swap[1] = 0x1B
    # nibble 1 reversed: logical pin 4 comes from board pin 7
    word = 0xA5
    dfi = 0
    for beat in range(8):
        dfi |= ((word >> beat) & 1) << (40 * beat + 7)
    symbols = model.dfi_to_symbols(dfi, swap)
    assert symbols[4] == 0xA5
    assert symbols[7] == 0
    assert model.symbols_to_dfi(symbols, swap) == dfi


def test_swizzle_round_trip():
    generator = random.Random(30)
    for _ in range(200):
        swap = random_swap(generator)
        line = random_data(generator, 64)
        words = model.encode_write_line(line, swap)
        result = model.decode_read_line(words, 0, SINGLE_ONLY, swap)
        assert result.data == line
        assert not result.poison
        assert result.events == []


def test_wrong_swap_is_seen_as_errors():
    generator = random.Random(31)
    line = random_data(generator, 64)
    swap = list(IDENTITY)
    swap[3] = 0xE1
    words = model.encode_write_line(line, swap)
    result = model.decode_read_line(words, 0, SINGLE_ONLY, IDENTITY)
    assert result.poison or result.events


def test_non_permutation_swap_is_refused():
    with pytest.raises(ValueError):
        model.board_pins([0xE4] * 9 + [0x00])


def test_vector_layout():
    generator = random.Random(32)
    codeword = model.encode(random_data(generator))
    vector = model.codeword_vector(codeword)
    assert vector & 0xFF == codeword[8]
    assert (vector >> 248) & 0xFF == codeword[39]
    assert (vector >> 256) & 0xFF == codeword[0]
    assert (vector >> 312) & 0xFF == codeword[7]
    assert model.vector_codeword(vector) == codeword


# regions

def test_region_priority_and_bounds():
    regions = [
        model.Region(False, True, 0x0000, 0xFFFF),
        model.Region(True, False, 0x0010, 0x001F),
        model.Region(True, True, 0x0000, 0x00FF),
        model.Region(True, False, 0x0000, 0xFFFF),
    ] + [model.DISABLED_REGION] * 4
    assert model.region_lookup(0x10 << 14, regions) == 1
    assert model.region_lookup((0x1F << 14) | 0x3FFF, regions) == 1
    assert model.region_lookup(0x20 << 14, regions) == 2
    assert model.region_lookup(0x0F << 14, regions) == 2
    assert model.region_lookup(0x100 << 14, regions) == 3
    assert model.device_mode(0x20 << 14, regions)
    assert not model.device_mode(0x10 << 14, regions)
    assert not model.device_mode(0x12345678 & 0x3FFFFFFF, SINGLE_ONLY)


def test_region_key_is_address_bits_29_to_14():
    regions = [model.Region(True, True, 0x8000, 0x8000)] + [model.DISABLED_REGION] * 7
    assert model.region_lookup(1 << 29, regions) == 0
    assert model.region_lookup((1 << 29) | (1 << 14), regions) is None
    assert model.region_lookup((1 << 29) | 0x3FFF, regions) == 0


# line decode

def read_line_with_errors(generator, errors_by_codeword, swap=IDENTITY):
    line = random_data(generator, 64)
    codewords = [model.encode(line[32 * c:32 * c + 32]) for c in range(2)]
    words = []
    for index in range(2):
        received = corrupt(codewords[index], errors_by_codeword[index])
        words.append(model.codeword_to_dfi(received, swap))
    return line, codewords, words


def received_bytes(codeword, errors):
    return model.data_bytes(corrupt(codeword, errors))


def test_single_mode_line_outcomes():
    generator = random.Random(40)
    errors = [{20: 0x33}, {3: 0x01, 30: 0x44}]
    line, codewords, words = read_line_with_errors(generator, errors)
    result = model.decode_read_line(words, 0, SINGLE_ONLY, IDENTITY)
    assert result.poison
    assert result.data[:32] == line[:32]
    assert result.data[32:] == received_bytes(codewords[1], errors[1])
    assert result.events == [(0, False, 1, 20), (1, True, 0, 0)]

    errors = [{9: 0x21, 17: 0x02}, {39: 0xFF}]
    line, codewords, words = read_line_with_errors(generator, errors)
    result = model.decode_read_line(words, 0, SINGLE_ONLY, IDENTITY)
    assert result.poison
    assert result.data[:32] == received_bytes(codewords[0], errors[0])
    assert result.data[32:] == line[32:]
    assert result.events == [(0, True, 0, 0), (1, False, 1, 39)]


def test_check_symbol_error_is_reported():
    generator = random.Random(41)
    line, _, words = read_line_with_errors(generator, [{}, {6: 0x10}])
    result = model.decode_read_line(words, 0, SINGLE_ONLY, IDENTITY)
    assert result.data == line
    assert result.events == [(1, False, 1, 6)]


@pytest.mark.parametrize("device", range(10))
def test_device_fault_in_both_codewords(device):
    generator = random.Random(50 + device)
    swap = random_swap(generator)
    positions = model.device_positions(device)
    assert positions == list(range(positions[0], positions[0] + 4))
    for _ in range(20):
        errors = [random_errors(generator, 4, positions) for _ in range(2)]
        line, codewords, words = read_line_with_errors(generator, errors, swap)

        corrected = model.decode_read_line(words, 0, DEVICE_EVERYWHERE, swap)
        assert corrected.data == line
        assert not corrected.poison
        assert corrected.events == [(0, False, 4, positions[0]), (1, False, 4, positions[0])]

        poisoned = model.decode_read_line(words, 0, SINGLE_ONLY, swap)
        assert poisoned.poison
        assert poisoned.data[:32] == received_bytes(codewords[0], errors[0])
        assert poisoned.data[32:] == received_bytes(codewords[1], errors[1])
        assert poisoned.events == [(0, True, 0, 0), (1, True, 0, 0)]


def test_device_mode_poisons_only_the_uncorrectable_codeword():
    generator = random.Random(60)
    poisoned_lines = 0
    for _ in range(50):
        errors = [random_errors(generator, 3), random_errors(generator, 9)]
        line, codewords, words = read_line_with_errors(generator, errors)
        result = model.decode_read_line(words, 0, DEVICE_EVERYWHERE, IDENTITY)
        assert result.data[:32] == line[:32]
        if result.poison:
            poisoned_lines += 1
            assert result.data[32:] == received_bytes(codewords[1], errors[1])
            assert result.events[1] == (1, True, 0, 0)
        assert result.events[0] == (0, False, 3, min(errors[0]))
    assert poisoned_lines == 50


def test_fast_corrected_codeword_is_not_corrected_again():
    generator = random.Random(70)
    for _ in range(50):
        errors = [random_errors(generator, 1), random_errors(generator, 4)]
        line, codewords, words = read_line_with_errors(generator, errors)
        fast = model.fast_decode(model.dfi_to_codeword(words[0], IDENTITY))
        assert fast.classification.kind == "single"
        assert model.queued_syndrome(fast) == 0
        # the raw syndrome would make the engine flip the symbol back
        replay = model.decode_multiple(fast.syndrome)
        assert replay.count == 1 and replay.positions == sorted(errors[0])
        result = model.decode_read_line(words, 0, DEVICE_EVERYWHERE, IDENTITY)
        assert result.data == line
        assert result.events == [(0, False, 1, min(errors[0])), (1, False, 4, min(errors[1]))]


@pytest.mark.parametrize("count", [0, 1, 2, 3, 4])
def test_device_mode_line_round_trip(count):
    generator = random.Random(80 + count)
    for _ in range(100):
        swap = random_swap(generator)
        errors = [random_errors(generator, count), random_errors(generator, generator.randrange(5))]
        line, _, words = read_line_with_errors(generator, errors, swap)
        address = generator.randrange(1 << 30)
        result = model.decode_read_line(words, address, DEVICE_EVERYWHERE, swap)
        assert result.data == line
        assert not result.poison
        assert len(result.events) == (count > 0) + (len(errors[1]) > 0)


# generated vectors

def read_vectors(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines[0].startswith("//")
    return lines[0], [line for line in lines[1:] if line.strip()]


def test_vector_file_holds_codewords():
    header, vectors = read_vectors(VECTOR_FILE)
    assert "gen_codeword_vectors.py" in header
    assert len(vectors) == 64
    for text in vectors:
        assert len(text) == 80
        codeword = model.vector_codeword(int(text, 16))
        assert model.syndromes(codeword) == [0] * 8


def test_vector_file_is_current(tmp_path):
    output = tmp_path / "vectors.hex"
    subprocess.run([sys.executable, VECTOR_SCRIPT, str(output)], check=True)
    with open(VECTOR_FILE) as committed:
        assert output.read_text() == committed.read()
