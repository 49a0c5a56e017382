import numpy as np

from .layout import ifft_plan, plan_for
from .mapping import DATA, INVALID, REFERENCE, Descriptor, place
from .output import OutputStage, signed8
from .sequences import SHORT_WORDS, decode_reference, reference_sequence
from .transform import Buffer, dft_in_place, ifft_in_place, load_samples, read_samples
from .twiddle import TwiddleStore

ID = 0x554C5458
CTRL, STATUS, FREQ_WORD, TA_TARGET, TA_RATE, TA_APPLIED, REF_AMPL = 0x1, 0x2, 0x3, 0x4, 0x5, 0x6, 0x7
DESC_BASE = 0x0100
TWIDDLE_BASE = 0x0400
SHORT_BASE = 0x0800
SLOT = 14
BANK_BIT = 1 << 2

LEN_ERR, ALLOC_ERR, MISS_ERR, STROBE_ERR, DFE_ERR, TA_ERR, TW_ERR = (1 << b for b in range(7))

RESET = {CTRL: 0, FREQ_WORD: 0, TA_TARGET: 0, TA_RATE: 1, REF_AMPL: 0x2D41}


def desc_address(bank, symbol):
    return DESC_BASE + 32 * bank + symbol


def ref_seq_address(bank, config):
    return DESC_BASE + 0x10 + 32 * bank + 2 * config


def ref_zc_address(bank, config):
    return ref_seq_address(bank, config) + 1


class Symbol:
    def __init__(self, index, descriptor):
        self.index = index
        self.descriptor = descriptor
        self.kind = descriptor.kind
        self.mode = None
        self.prefix = None
        self.samples = None
        self.spread = None
        self.reference = None
        self.spread_image = None
        self.ifft_image = None
        self.missed = False
        self.applied = None


class Block:
    def __init__(self):
        self.registers = dict(RESET)
        self.store = TwiddleStore()
        self.short = [0] * SHORT_WORDS
        self.desc = {}

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address in (CTRL, FREQ_WORD):
            self.registers[address] = data
        elif address == TA_TARGET:
            self.registers[address] = data & 0xFF
        elif address == TA_RATE:
            self.registers[address] = data & 0xF
        elif address == REF_AMPL:
            self.registers[address] = data & 0xFFFF
        elif DESC_BASE <= address < DESC_BASE + 64:
            self.desc[address] = data
        elif TWIDDLE_BASE <= address < TWIDDLE_BASE + 1024:
            self.store.write(address - TWIDDLE_BASE, data)
        elif SHORT_BASE <= address < SHORT_BASE + SHORT_WORDS:
            self.short[address - SHORT_BASE] = data

    def state(self):
        return dict(self.registers), dict(self.desc)

    def descriptor(self, index, state=None):
        registers, desc = state or (self.registers, self.desc)
        bank = (registers[CTRL] >> 2) & 1
        return Descriptor(desc.get(desc_address(bank, index % SLOT), 0))

    def reference_words(self, descriptor, state=None):
        registers, desc = state or (self.registers, self.desc)
        bank = (registers[CTRL] >> 2) & 1
        return desc.get(ref_seq_address(bank, descriptor.ref), 0), desc.get(ref_zc_address(bank, descriptor.ref), 0)

    def latch(self, index, state):
        """bank, descriptor word and, for a reference symbol, its configuration words"""
        bank = (state[0][CTRL] >> 2) & 1
        descriptor = self.descriptor(index, state)
        if descriptor.kind == REFERENCE:
            return bank, descriptor.word, self.reference_words(descriptor, state)
        return bank, descriptor.word, None

    def check_late(self, address, data):
        if address == CTRL:
            kept = self.registers[CTRL] & ~BANK_BIT
            if (data & ~BANK_BIT) & 0xFFFFFFFF != kept:
                raise ValueError("a late CTRL write may change only BANK")
        elif address not in (TA_TARGET, TA_RATE) and not DESC_BASE <= address < DESC_BASE + 64:
            raise ValueError("late write to 0x%04x has no defined timing" % address)

    def latched(self, count, late=()):
        """descriptor and reference words of every symbol, as latched with the late writes in force"""
        # symbol k latches when the mapper starts to read symbol k - 1, by strobe k - 2, so it sees the
        # late writes of strobes up to k - 3 (symbols 0 to 2 see none)
        scratch = Block()
        scratch.registers, scratch.desc = self.state()
        states = [scratch.state()]
        pending = list(late)
        for strobe in range(count):
            while pending and pending[0][0] == strobe:
                _, address, data = pending.pop(0)
                scratch.check_late(address, data)
                scratch.write(address, data)
            states.append(scratch.state())
        if pending:
            raise ValueError("late writes after strobe %d are out of order or beyond the burst" % pending[0][0])
        return [self.latch(index, states[max(index - 2, 0)]) for index in range(count)]

    def run(self, count, beats, late=(), missed=(), keep_images=False):
        """sends symbols 0 to count - 1 of a burst; beats are (last, i, q) in input order, late writes are
        (strobe, address, data), missed holds the strobes that find no symbol ready"""
        latches = self.latched(count, late)
        ctrl = self.registers[CTRL]
        target = signed8(self.registers[TA_TARGET])
        output = OutputStage((ctrl >> 1) & 1, self.registers[FREQ_WORD], target, self.registers[TA_RATE])
        spreading = Buffer()
        ifft = [Buffer(), Buffer()]
        stream = iter(beats)
        pending = list(late)
        status = 0
        previous_size = None
        previous_mode = None
        symbols = []
        for index in range(count):
            while pending and pending[0][0] == index - 1:
                _, address, data = pending.pop(0)
                self.write(address, data)
            output.timing.retarget(signed8(self.registers[TA_TARGET]))
            output.timing.rate = self.registers[TA_RATE]
            _, word, reference_words = latches[index]
            descriptor = Descriptor(word)
            symbol = Symbol(index, descriptor)
            values = (np.zeros(0, dtype=np.int64), np.zeros(0, dtype=np.int64))
            if symbol.kind == INVALID:
                status |= ALLOC_ERR
            elif symbol.kind == DATA:
                size = descriptor.length
                plan = plan_for(size)
                symbol.mode = "dit" if size == previous_size and previous_mode == "dif" else "dif"
                re, im, short = take_input(stream, size)
                if short:
                    status |= LEN_ERR
                load_samples(spreading, plan, plan.input_locations(symbol.mode), re, im)
                dft_in_place(spreading, size, symbol.mode, self.store)
                if keep_images:
                    symbol.spread_image = spreading.copy()
                values = read_samples(spreading, plan, plan.output_locations(symbol.mode))
                symbol.spread = values
                previous_size, previous_mode = size, symbol.mode
            elif symbol.kind == REFERENCE:
                amplitude = self.registers[REF_AMPL]
                values = reference_sequence(decode_reference(*reference_words), descriptor.length, amplitude,
                                            self.store.cos[:512], self.store.sin[:512], self.short)
                symbol.reference = values
            buffer = ifft[index % 2]
            bins_re, bins_im = place(descriptor, *values)
            plan = ifft_plan()
            load_samples(buffer, plan, plan.input_locations("dif"), bins_re, bins_im)
            ifft_in_place(buffer, self.store)
            if keep_images:
                symbol.ifft_image = buffer.copy()
            time_re, time_im = read_samples(buffer, plan, plan.output_locations("dif"))
            if index in missed:
                status |= MISS_ERR
                symbol.missed = True
                out_re, out_im, symbol.prefix = output.missed()
            else:
                out_re, out_im, symbol.prefix = output.symbol(index, time_re, time_im, descriptor.long)
            symbol.samples = (out_re, out_im)
            symbol.applied = output.timing.applied
            symbols.append(symbol)
        while pending:
            _, address, data = pending.pop(0)
            self.write(address, data)
        if output.timing.refused:
            status |= TA_ERR
        self.registers[TA_APPLIED] = output.timing.applied & 0x7F
        leftover = sum(1 for _ in stream)
        return Result(symbols, status, output.timing.applied, leftover, output.timing.refused)


class InputError(Exception):
    pass


def take_input(stream, size):
    """one data symbol from the QAM stream, with the early and late qam_last rules"""
    re = np.zeros(size, dtype=np.int64)
    im = np.zeros(size, dtype=np.int64)
    for position in range(size):
        try:
            last, i, q = next(stream)
        except StopIteration:
            raise InputError("QAM stream ends inside a symbol")
        re[position] = i
        im[position] = q
        if last:
            return re, im, position < size - 1
    while True:
        try:
            last, _, _ = next(stream)
        except StopIteration:
            raise InputError("QAM stream ends inside a late symbol")
        if last:
            return re, im, True


class Result:
    def __init__(self, symbols, status, applied, leftover, refused):
        self.symbols = symbols
        self.status = status
        self.applied = applied
        self.leftover = leftover
        self.refused = refused

    def dfe(self):
        lines = []
        for symbol in self.symbols:
            re, im = symbol.samples
            for position in range(len(re)):
                lines.append((1 if position == 0 else 0, int(re[position]), int(im[position])))
        return lines

    def counts(self):
        return [len(symbol.samples[0]) for symbol in self.symbols]
