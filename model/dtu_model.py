from collections import namedtuple

FIELD_POLYNOMIAL = 0x11D
SCRAMBLER_MASK = (1 << 23) - 1
TABLE_ENTRIES = 2048
DFB_WORDS = 512
MAX_LOAD = 12
SYMBOL_WRAP = 1 << 16

CTRL = 0x00
CODE = 0x04
SHADOW = 0x08
ACTIVE = 0x0C
SWAP = 0x10
STATUS = 0x14
SYMBOL = 0x18
FILL = 0x1C

CFG_ERR = 1 << 0
DTU_ERR = 1 << 1
UNDERRUN = 1 << 2
OVERRUN = 1 << 3
FRAME_ERR = 1 << 4
LOAD_ERR = 1 << 5
SWAP_ERR = 1 << 6
SWAP_DONE = 1 << 7
SWAP_LATE = 1 << 8
STICKY_BITS = 0xFF
SELECT = 1 << 16
ARM = 1 << 16

BASE = "base"
B1 = "B1"
REVISIONS = (BASE, B1)

Tone = namedtuple("Tone", "index load bits first load_error")


# field arithmetic

def field_tables():
    exp = [0] * 510
    log = [0] * 256
    value = 1
    for power in range(255):
        exp[power] = value
        exp[power + 255] = value
        log[value] = power
        value <<= 1
        if value & 0x100:
            value ^= FIELD_POLYNOMIAL
    return exp, log


EXP, LOG = field_tables()


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


# reed-solomon encoder

def generator(parity):
    coefficients = [1]
    for i in range(parity):
        product = coefficients + [0]
        for k in range(1, len(product)):
            product[k] ^= gf_mul(coefficients[k - 1], EXP[i])
        coefficients = product
    return coefficients


def rs_parity(data, parity):
    coefficients = generator(parity)
    register = [0] * parity
    for byte in data:
        feedback = byte ^ register[0]
        register = register[1:] + [0]
        for k in range(parity):
            register[k] ^= gf_mul(feedback, coefficients[k + 1])
    return register


def rs_codeword(data, parity):
    return list(data) + rs_parity(data, parity)


# scrambler

class Scrambler:
    def __init__(self, state=0):
        self.state = state

    def bit(self, value):
        output = value ^ (self.state >> 17 & 1) ^ (self.state >> 22 & 1)
        self.state = (self.state << 1 | output) & SCRAMBLER_MASK
        return output

    def byte(self, value):
        result = 0
        for k in range(8):
            result |= self.bit(value >> k & 1) << k
        return result


# fill scrambler

def fill_sequence(count):
    history = [1] * 23
    for _ in range(count):
        history.append(history[-18] ^ history[-23])
    return history[23:]


# bit j of the state is s(12k - 23 + j) after k steps
class FillScrambler:
    def __init__(self):
        self.state = SCRAMBLER_MASK

    def bits(self):
        return sum(((self.state >> (n + 5) ^ self.state >> n) & 1) << n for n in range(12))

    def step(self):
        self.state = self.bits() << 11 | self.state >> 12


def fill_mask(taken, load):
    return (1 << load) - (1 << taken)


# data-frame buffer

def dfb_location(position):
    return position // 4 % DFB_WORDS, position % 4


def dfb_image(stream):
    words = [0] * DFB_WORDS
    for position, byte in enumerate(stream):
        word, byte_lane = dfb_location(position)
        words[word] = words[word] & ~(0xFF << 8 * byte_lane) | byte << 8 * byte_lane
    return words


# tone mapper

def entry_fields(entry):
    return entry >> 4 & 0x7FF, entry & 0xF


def offered_bits(entries):
    return sum(min(entry_fields(entry)[1], MAX_LOAD) for entry in entries)


def tone_word(tone):
    return tone.index << 16 | tone.load << 12 | tone.bits


class Symbol:
    def __init__(self, entries, start, frame_size):
        self.entries = entries
        self.start = start
        self.remaining = 8 * frame_size
        self.pointer = 0
        self.position = 0
        self.short = offered_bits(entries) < 8 * frame_size

    def unsent(self):
        return len(self.entries) - self.position

    def ready(self, stream):
        load = min(entry_fields(self.entries[self.position])[1], MAX_LOAD)
        taken = min(load, self.remaining)
        return self.start + (self.pointer + taken + 7) // 8 <= len(stream)

    # the pointer advances by the bits taken, so leftover tones read nothing
    def next_tone(self, stream, fill=0):
        index, table_load = entry_fields(self.entries[self.position])
        load = min(table_load, MAX_LOAD)
        taken = min(load, self.remaining)
        bits = fill & fill_mask(taken, load)
        for k in range(taken):
            bit = self.pointer + k
            bits |= (stream[self.start + bit // 8] >> bit % 8 & 1) << k
        tone = Tone(index, load, bits, self.position == 0, table_load > MAX_LOAD)
        self.pointer += taken
        self.remaining -= taken
        self.position += 1
        return tone


def pack_symbol(entries, frame):
    symbol = Symbol(entries, 0, len(frame))
    tones = [symbol.next_tone(frame) for _ in entries]
    return tones, symbol.short


# lane

class Lane:
    def __init__(self, revision=BASE):
        if revision not in REVISIONS:
            raise ValueError("revision %s" % revision)
        self.revision = revision
        self.sticky_bits = STICKY_BITS | (SWAP_LATE if revision == B1 else 0)
        self.tables = [[0] * TABLE_ENTRIES for _ in range(2)]
        self.reset()

    # a core reset leaves the table SRAMs as they are but marks both tables unwritten
    def reset(self):
        self.written = [set(), set()]
        self.select = 0
        self.enable = 0
        self.code = 0
        self.shadow = 0
        self.active = 0
        self.swap = 0
        self.swap_late = False
        self.status = 0
        self.symbol = 0
        self.stop()

    def stop(self):
        self.running = False
        self.scrambler = Scrambler()
        self.fill = FillScrambler()
        self.stream = []
        self.codeword_data = []
        self.dtu_count = 0
        self.frame_start = 0
        self.current = None

    # registers

    def code_fields(self):
        return self.code & 0x1F, self.code >> 8 & 0xFF, self.code >> 16 & 0x1F

    def write(self, offset, value):
        if offset == CTRL:
            self.write_enable(value & 1)
        elif offset == CODE:
            self.code = value & 0x1FFF1F
        elif offset == SHADOW:
            self.shadow = value & 0x0FFF0FFF
        elif offset == SWAP:
            self.write_swap(value & 0x1FFFF)
        elif offset == STATUS:
            self.status &= ~value & self.sticky_bits

    def read(self, offset):
        values = {
            CTRL: self.enable,
            CODE: self.code,
            SHADOW: self.shadow,
            ACTIVE: self.active,
            SWAP: self.swap,
            STATUS: self.status | self.select << 16,
            SYMBOL: self.symbol,
            FILL: self.fill.state,
        }
        return values.get(offset, 0)

    def write_enable(self, enable):
        if enable and not self.enable:
            parity, length, dtu_size = self.code_fields()
            if 2 <= parity <= 16 and 32 <= length <= 255 and 1 <= dtu_size <= 16:
                self.running = True
                self.parity = parity
                self.data_bytes = length - parity
                self.dtu_bytes = dtu_size * self.data_bytes
            else:
                self.status |= CFG_ERR
        elif self.enable and not enable:
            self.stop()
        self.enable = enable

    def write_swap(self, value):
        self.swap = value
        distance = (value - self.symbol) % SYMBOL_WRAP
        self.swap_late = not 1 <= distance < SYMBOL_WRAP // 2
        if value & ARM and self.swap_late and self.revision == B1:
            self.status |= SWAP_LATE

    # table window

    def write_window(self, word, value):
        shadow_table = 1 - self.select
        for entry, half in ((2 * word, value & 0xFFFF), (2 * word + 1, value >> 16 & 0xFFFF)):
            self.tables[shadow_table][entry] = half
            if entry < 4:
                self.written[shadow_table].add(entry)

    def read_window(self, word):
        table = self.tables[1 - self.select]
        return table[2 * word] | table[2 * word + 1] << 16

    # dtu link

    def dtu_byte(self, value, first):
        if not self.running:
            return False

        if bool(first) != (self.dtu_count == 0):
            self.status |= DTU_ERR
        self.dtu_count = (self.dtu_count + 1) % self.dtu_bytes

        scrambled = self.scrambler.byte(value)
        self.stream.append(scrambled)
        self.codeword_data.append(scrambled)
        if len(self.codeword_data) == self.data_bytes:
            self.stream.extend(rs_parity(self.codeword_data, self.parity))
            self.codeword_data = []
        return True

    def send_dtus(self, data):
        return all([self.dtu_byte(value, self.dtu_count == 0) for value in data])

    # symbols

    def strobe(self):
        self.symbol = (self.symbol + 1) % SYMBOL_WRAP
        if self.swap & ARM and (self.swap_late or self.symbol == self.swap & 0xFFFF):
            self.swap_tables()

        if not self.running:
            return
        if self.current and self.current.unsent():
            self.status |= OVERRUN
        self.current = None

        tone_count = self.active & 0xFFF
        frame_size = self.active >> 16 & 0xFFF
        if tone_count == 0:
            return
        entries = self.tables[self.select][:tone_count]
        self.current = Symbol(entries, self.frame_start, frame_size)
        if self.current.short:
            self.status |= FRAME_ERR
        self.frame_start += frame_size

    def swap_tables(self):
        tone_count = self.shadow & 0xFFF
        frame_size = self.shadow >> 16 & 0xFFF
        shadow_table = 1 - self.select
        if 1 <= tone_count <= TABLE_ENTRIES and 1 <= frame_size <= TABLE_ENTRIES \
                and self.written[shadow_table] >= {0, 1, 2, 3}:
            self.select = shadow_table
            self.active, self.shadow = self.shadow, self.active
            self.status |= SWAP_DONE
        else:
            self.status |= SWAP_ERR
        self.swap &= ~ARM

    # a tone whose bits are not yet encoded waits, as the mapper does on an underrun
    def next_tone(self):
        if not self.current or not self.current.unsent():
            return None
        if not self.current.ready(self.stream):
            self.status |= UNDERRUN
            return None
        fill = self.fill.bits() if self.revision == B1 else 0
        tone = self.current.next_tone(self.stream, fill)
        self.fill.step()
        if tone.load_error:
            self.status |= LOAD_ERR
        return tone

    def send_symbol(self):
        tones = []
        while self.current and self.current.unsent():
            tone = self.next_tone()
            if tone is None:
                break
            tones.append(tone)
        return tones
