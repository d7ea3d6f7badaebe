"""Reference model of the Menard-ECC codec: RS(40,32) over GF(2^8) and the DFI line format."""

from collections import namedtuple

# code
FIELD_POLYNOMIAL = 0x11D
SYMBOLS = 40
DATA_SYMBOLS = 32
CHECK_SYMBOLS = 8
MAX_CORRECT = 4

# subchannel and line
PINS = 40
BEATS = 8
NIBBLES = 10
DFI_WIDTH = 320
LINE_BYTES = 64
REGIONS = 8
IDENTITY_SWAP = 0xE4


# GF(2^8) tables
EXP = [0] * 512
LOG = [0] * 256

_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= FIELD_POLYNOMIAL
for _power in range(255, 512):
    EXP[_power] = EXP[_power - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_inverse(a):
    if a == 0:
        raise ZeroDivisionError("zero has no inverse in GF(2^8)")
    return EXP[255 - LOG[a]]


def gf_div(a, b):
    return gf_mul(a, gf_inverse(b))


def alpha_power(exponent):
    return EXP[exponent % 255]


def poly_eval(coefficients, x):
    """Evaluate a polynomial given with the coefficient of x^i at index i."""
    result = 0
    for coefficient in reversed(coefficients):
        result = gf_mul(result, x) ^ coefficient
    return result


def poly_mul(a, b):
    product = [0] * (len(a) + len(b) - 1)
    for i, a_coefficient in enumerate(a):
        for j, b_coefficient in enumerate(b):
            product[i + j] ^= gf_mul(a_coefficient, b_coefficient)
    return product


def _generator():
    polynomial = [1]
    for root in range(CHECK_SYMBOLS):
        polynomial = poly_mul(polynomial, [alpha_power(root), 1])
    return polynomial


GENERATOR = _generator()


# encoder

def encode(data):
    """Systematic codeword, indexed by position, of 32 data symbols (data pin p at position p + 8)."""
    if len(data) != DATA_SYMBOLS:
        raise ValueError("a codeword carries 32 data symbols")
    remainder = [0] * CHECK_SYMBOLS
    for symbol in reversed(data):
        feedback = symbol ^ remainder[CHECK_SYMBOLS - 1]
        for i in range(CHECK_SYMBOLS - 1, 0, -1):
            remainder[i] = remainder[i - 1] ^ gf_mul(feedback, GENERATOR[i])
        remainder[0] = gf_mul(feedback, GENERATOR[0])
    return remainder + list(data)


# syndromes

def syndromes(codeword):
    return [poly_eval(codeword, alpha_power(i)) for i in range(CHECK_SYMBOLS)]


def syndrome_word(syndrome_list):
    word = 0
    for i, syndrome in enumerate(syndrome_list):
        word |= syndrome << (8 * i)
    return word


def syndrome_list(word):
    return [(word >> (8 * i)) & 0xFF for i in range(CHECK_SYMBOLS)]


# single-symbol classification

Classification = namedtuple("Classification", "kind position value")


def classify(syndrome_list_in):
    """Clean, single or multiple, with the position and value of a single error."""
    s = syndrome_list_in
    if not any(s):
        return Classification("clean", 0, 0)
    if s[0] != 0 and s[1] != 0:
        position = (LOG[s[1]] - LOG[s[0]]) % 255
        ratio = alpha_power(position)
        geometric = all(s[i + 1] == gf_mul(ratio, s[i]) for i in range(CHECK_SYMBOLS - 1))
        if geometric and position < SYMBOLS:
            return Classification("single", position, s[0])
    return Classification("multiple", 0, 0)


# iterative decoder

EngineResult = namedtuple("EngineResult", "fail count positions values")


def berlekamp_massey(syndrome_list_in):
    """Inversionless Berlekamp-Massey: a scaled error locator and its register length."""
    s = syndrome_list_in
    locator = [1] + [0] * CHECK_SYMBOLS
    previous = [1] + [0] * CHECK_SYMBOLS
    length = 0
    gamma = 1
    for step in range(CHECK_SYMBOLS):
        delta = 0
        for j in range(step + 1):
            delta ^= gf_mul(locator[j], s[step - j])
        shifted = [0] + previous[:-1]
        updated = [gf_mul(gamma, locator[i]) ^ gf_mul(delta, shifted[i]) for i in range(CHECK_SYMBOLS + 1)]
        if delta != 0 and 2 * length <= step:
            previous = locator
            length = step + 1 - length
            gamma = delta
        else:
            previous = shifted
        locator = updated
    return locator, length


def chien_search(locator):
    """Codeword positions 0 to 39 whose locator X = alpha^j has Lambda(1/X) = 0."""
    return [j for j in range(SYMBOLS) if poly_eval(locator, alpha_power(-j)) == 0]


def forney(syndrome_list_in, locator, positions):
    """Error values for first consecutive root alpha^0 (b = 0)."""
    evaluator = poly_mul(syndrome_list_in, locator)[:CHECK_SYMBOLS]
    derivative = [locator[i] if i % 2 == 1 else 0 for i in range(1, len(locator))]
    values = []
    for position in positions:
        inverse_locator = alpha_power(-position)
        numerator = gf_mul(alpha_power(position), poly_eval(evaluator, inverse_locator))
        denominator = poly_eval(derivative, inverse_locator)
        if denominator == 0:
            return None
        values.append(gf_div(numerator, denominator))
    return values


def decode_multiple(syndrome_list_in):
    """Up to four symbols: what one iterative engine returns for a syndrome word."""
    locator, length = berlekamp_massey(syndrome_list_in)
    if length > MAX_CORRECT:
        return EngineResult(True, 0, [], [])
    positions = chien_search(locator)
    if len(positions) != length:
        return EngineResult(True, 0, [], [])
    values = forney(syndrome_list_in, locator, positions)
    if values is None or 0 in values:
        return EngineResult(True, 0, [], [])
    return EngineResult(False, length, positions, values)


def apply_errors(codeword, positions, values):
    corrected = list(codeword)
    for position, value in zip(positions, values):
        corrected[position] ^= value
    return corrected


# pins, positions and the swizzle

def pin_position(pin):
    return pin + CHECK_SYMBOLS if pin < DATA_SYMBOLS else pin - DATA_SYMBOLS


def position_pin(position):
    return position - CHECK_SYMBOLS if position >= CHECK_SYMBOLS else position + DATA_SYMBOLS


def device_positions(device):
    """Codeword positions of the four pins of x4 device 0 to 9."""
    return [pin_position(4 * device + i) for i in range(4)]


def swap_fields(register):
    fields = [(register >> (2 * i)) & 3 for i in range(4)]
    if sorted(fields) != [0, 1, 2, 3]:
        raise ValueError("SWAP value 0x%02X is not a permutation" % register)
    return fields


def board_pins(swap):
    """Board pin that carries each logical pin, for ten SWAP register values."""
    if len(swap) != NIBBLES:
        raise ValueError("ten SWAP registers are needed")
    mapping = []
    for nibble, register in enumerate(swap):
        for field in swap_fields(register):
            mapping.append(4 * nibble + field)
    return mapping


def swap_from_bus(bus):
    """SWAP registers from the 80-bit bus, SWAP<n> in bits 8n+7 to 8n."""
    return [(bus >> (8 * n)) & 0xFF for n in range(NIBBLES)]


def dfi_to_symbols(word, swap):
    """Symbols by logical pin for one DFI cycle: beat b of board pin p is bit 40b+p."""
    mapping = board_pins(swap)
    symbols = []
    for pin in range(PINS):
        board = mapping[pin]
        symbol = 0
        for beat in range(BEATS):
            symbol |= ((word >> (PINS * beat + board)) & 1) << beat
        symbols.append(symbol)
    return symbols


def symbols_to_dfi(symbols, swap):
    mapping = board_pins(swap)
    word = 0
    for pin in range(PINS):
        board = mapping[pin]
        for beat in range(BEATS):
            word |= ((symbols[pin] >> beat) & 1) << (PINS * beat + board)
    return word


def dfi_to_codeword(word, swap):
    symbols = dfi_to_symbols(word, swap)
    codeword = [0] * SYMBOLS
    for pin in range(PINS):
        codeword[pin_position(pin)] = symbols[pin]
    return codeword


def codeword_to_dfi(codeword, swap):
    symbols = [codeword[pin_position(pin)] for pin in range(PINS)]
    return symbols_to_dfi(symbols, swap)


def codeword_vector(codeword):
    """320-bit test vector: data byte p at bits 8p+7 to 8p, check position i at bits 256+8i+7 to 256+8i."""
    vector = 0
    for position in range(SYMBOLS):
        pin = position_pin(position)
        vector |= codeword[position] << (8 * pin)
    return vector


def vector_codeword(vector):
    return [(vector >> (8 * position_pin(position))) & 0xFF for position in range(SYMBOLS)]


# regions

Region = namedtuple("Region", "enable device base limit")

DISABLED_REGION = Region(False, False, 0, 0)


def region_lookup(address, regions):
    """Lowest-numbered enabled region whose base and limit hold line address bits 29 to 14."""
    key = (address >> 14) & 0xFFFF
    for index, region in enumerate(regions):
        if region.enable and region.base <= key <= region.limit:
            return index
    return None


def device_mode(address, regions):
    index = region_lookup(address, regions)
    return index is not None and regions[index].device


# read path

FastResult = namedtuple("FastResult", "received corrected syndrome classification")
CodewordEvent = namedtuple("CodewordEvent", "codeword poison symbols position")
ReadResult = namedtuple("ReadResult", "data poison events")


def fast_decode(codeword):
    """Stages 2 to 5 for one codeword: syndromes, single-symbol locate and fast correction."""
    syndrome = syndromes(codeword)
    classification = classify(syndrome)
    corrected = list(codeword)
    if classification.kind == "single":
        corrected[classification.position] ^= classification.value
    return FastResult(list(codeword), corrected, syndrome, classification)


def queued_syndrome(fast):
    """Syndrome word that enters the engine queue: zero unless the codeword is a multiple error."""
    if fast.classification.kind == "multiple":
        return syndrome_word(fast.syndrome)
    return 0


def data_bytes(codeword):
    return [codeword[pin_position(pin)] for pin in range(DATA_SYMBOLS)]


def decode_read_line(dfi_words, address, regions, swap):
    """Line bytes, poison and error events for the two DFI cycles of one read line."""
    fast = [fast_decode(dfi_to_codeword(word, swap)) for word in dfi_words]
    device = device_mode(address, regions)
    pending = device and any(f.classification.kind == "multiple" for f in fast)

    data = []
    poison = False
    events = []
    for codeword_index, result in enumerate(fast):
        kind = result.classification.kind
        output = result.corrected
        event = None
        if kind == "single":
            event = CodewordEvent(codeword_index, False, 1, result.classification.position)
        if pending:
            engine = decode_multiple(syndrome_list(queued_syndrome(result)))
            if engine.fail:
                output = result.received
                event = CodewordEvent(codeword_index, True, 0, 0)
            elif engine.count > 0:
                output = apply_errors(output, engine.positions, engine.values)
                event = CodewordEvent(codeword_index, False, engine.count, min(engine.positions))
        elif kind == "multiple":
            output = result.received
            event = CodewordEvent(codeword_index, True, 0, 0)
        if event is not None:
            events.append(event)
            poison = poison or event.poison
        data.extend(data_bytes(output))
    return ReadResult(data, poison, events)


# write path

def encode_write_line(line, swap):
    """The two DFI write words of a 64-byte line."""
    if len(line) != LINE_BYTES:
        raise ValueError("a line is 64 bytes")
    words = []
    for codeword_index in range(2):
        codeword = encode(line[32 * codeword_index:32 * codeword_index + 32])
        words.append(codeword_to_dfi(codeword, swap))
    return tuple(words)


def line_to_int(line):
    return int.from_bytes(bytes(line), "little")


def int_to_line(value):
    return list(value.to_bytes(LINE_BYTES, "little"))
