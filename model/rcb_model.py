from collections import namedtuple

QM_VALUES = (1, 2, 4, 6, 8)
RV_ORDER = (0, 2, 3, 1)
SYMBOLS_PER_SLOT = 14
SLOTS = 16
LANES = 16
UCI_LANES = 8
ULSCH_SIZE = 8192
UCI_SIZE = 1024

# UCI PARTS AND RE KINDS
HARQ_ACK = 0
CSI_PART1 = 1
CSI_PART2 = 2
UL_SCH = 3
UCI_PARTS = (HARQ_ACK, CSI_PART1, CSI_PART2)

# BUFFERS
ULSCH_BUFFER = 'ulsch'
UCI_BUFFER = 'uci'

# REGISTERS
ID = 0x000
COMMIT = 0x004
STATUS = 0x008
FORMAT = 0x010
ALLOC = 0x014
NCB = 0x018
FILLER = 0x01C
K0_RV = 0x020
UCI_MASK = 0x030
UCI_MODE = 0x034
ACK = 0x038
ACK_RSV = 0x03C
CSI1 = 0x040
CSI2 = 0x044
UCI_BASE0 = 0x048
UCI_BASE1 = 0x04C
INVALID = 0x080
DMRS = 0x0C0

ID_VALUE = 0x4B524342

# STATUS BITS
PENDING = 0x001
REJECTED = 0x002
CORE_RESET = 0x004
ACTIVE = 0x008
CTX0_BUSY = 0x010
CTX1_BUSY = 0x020
TAG_ERROR = 0x100

FIELD_MASKS = {
    FORMAT: 0x0FFF00FF,
    ALLOC: 0x00031FFF,
    NCB: 0x00003FFF,
    FILLER: 0x1FFF1FFF,
    UCI_MASK: 0xFFFFFFFF,
    UCI_MODE: 0x00000001,
    ACK: 0x0FFF07FF,
    ACK_RSV: 0x0FFF07FF,
    CSI1: 0x0FFF07FF,
    CSI2: 0x0FFF07FF,
    UCI_BASE0: 0x03FF03FF,
    UCI_BASE1: 0x000003FF,
}
for _rv in range(4):
    FIELD_MASKS[K0_RV + 4 * _rv] = 0x00001FFF
for _slot in range(SLOTS):
    FIELD_MASKS[INVALID + 4 * _slot] = 0x00003FFF
for _length in range(1, SYMBOLS_PER_SLOT + 1):
    FIELD_MASKS[DMRS + 4 * (_length - 1)] = 0x00003FFF


def ceil_div(a, b):
    return -(-a // b)


def saturate(value):
    return min(127, max(-128, value))


# CONFIGURATION

class Config:
    def __init__(self, registers):
        def field(address, shift, width):
            return (registers.get(address, 0) >> shift) & ((1 << width) - 1)

        self.qm = field(FORMAT, 0, 4)
        self.num_cb = field(FORMAT, 4, 4)
        self.msc = field(FORMAT, 16, 12)
        self.s = field(ALLOC, 0, 4)
        self.l = field(ALLOC, 4, 4)
        self.k = field(ALLOC, 8, 5)
        self.rv_id = field(ALLOC, 16, 2)
        self.ncb = field(NCB, 0, 14)
        self.fill_start = field(FILLER, 0, 13)
        self.fill_len = field(FILLER, 16, 13)
        self.k0 = [field(K0_RV + 4 * rv, 0, 13) for rv in range(4)]
        self.uci_mask = field(UCI_MASK, 0, 32)
        self.ack_reserved = bool(field(UCI_MODE, 0, 1))
        self.count = {
            HARQ_ACK: field(ACK, 0, 11),
            CSI_PART1: field(CSI1, 0, 11),
            CSI_PART2: field(CSI2, 0, 11),
        }
        self.step = {
            HARQ_ACK: field(ACK, 16, 12),
            CSI_PART1: field(CSI1, 16, 12),
            CSI_PART2: field(CSI2, 16, 12),
        }
        self.ack_rsv_count = field(ACK_RSV, 0, 11)
        self.ack_rsv_step = field(ACK_RSV, 16, 12)
        self.base = {
            HARQ_ACK: field(UCI_BASE0, 0, 10),
            CSI_PART1: field(UCI_BASE0, 16, 10),
            CSI_PART2: field(UCI_BASE1, 0, 10),
        }
        self.invalid = [field(INVALID + 4 * slot, 0, 14) for slot in range(SLOTS)]
        self.dmrs = {length: field(DMRS + 4 * (length - 1), 0, 14)
                     for length in range(1, SYMBOLS_PER_SLOT + 1)}

    @property
    def ncb_compressed(self):
        return self.ncb - self.fill_len

    def drained_count(self, part):
        if part == HARQ_ACK and self.ack_reserved:
            return self.ack_rsv_count
        return self.count[part]

    def uci_overhead(self):
        overhead = self.count[CSI_PART1] + self.count[CSI_PART2]
        if not self.ack_reserved:
            overhead += self.count[HARQ_ACK]
        return overhead


def commit_errors(cfg):
    errors = []
    if cfg.qm not in QM_VALUES:
        errors.append('QM %d' % cfg.qm)
    if cfg.num_cb != 1:
        errors.append('NUM_CB %d' % cfg.num_cb)
    if cfg.msc == 0 or cfg.msc > 3300:
        errors.append('MSC %d' % cfg.msc)
    if cfg.l == 0 or cfg.l > 14:
        errors.append('L %d' % cfg.l)
    if cfg.s > 13:
        errors.append('S %d' % cfg.s)
    if cfg.k == 0 or cfg.k > 16:
        errors.append('K %d' % cfg.k)
    if cfg.s + cfg.k * cfg.l > 224:
        errors.append('S + K x L %d' % (cfg.s + cfg.k * cfg.l))
    if cfg.ncb > ULSCH_SIZE:
        errors.append('NCB %d' % cfg.ncb)
    if cfg.ncb - cfg.fill_len < 16:
        errors.append('NCB - FILL_LEN %d' % (cfg.ncb - cfg.fill_len))
    if cfg.fill_start + cfg.fill_len > cfg.ncb:
        errors.append('FILL_START + FILL_LEN %d' % (cfg.fill_start + cfg.fill_len))
    for rv in range(4):
        if cfg.k0[rv] >= cfg.ncb:
            errors.append('K0_RV%d %d' % (rv, cfg.k0[rv]))
    for part in UCI_PARTS:
        if cfg.base[part] % 8:
            errors.append('UCI base %d of part %d' % (cfg.base[part], part))
        if cfg.qm in QM_VALUES and cfg.base[part] + cfg.drained_count(part) * cfg.qm > UCI_SIZE:
            errors.append('UCI part %d ends at %d' % (part, cfg.base[part] + cfg.drained_count(part) * cfg.qm))
    return errors


# REPETITION SCHEDULER

class Repetition:
    def __init__(self, n, start, length, rv, omitted, uci, data_symbols):
        self.n = n
        self.start = start
        self.length = length
        self.rv = rv
        self.omitted = omitted
        self.uci = uci
        self.data_symbols = data_symbols

    @property
    def slot(self):
        return self.start // SYMBOLS_PER_SLOT

    @property
    def first_symbol(self):
        return self.start % SYMBOLS_PER_SLOT

    def __repr__(self):
        return ('Repetition(n=%d, slot=%d, symbol=%d, length=%d, rv=%d, omitted=%s, uci=%s)'
                % (self.n, self.slot, self.first_symbol, self.length, self.rv, self.omitted, self.uci))


def symbol_invalid(cfg, index):
    slot, symbol = divmod(index, SYMBOLS_PER_SLOT)
    return bool(cfg.invalid[slot] >> symbol & 1)


def schedule(cfg):
    runs = []
    for nominal in range(cfg.k):
        first = cfg.s + nominal * cfg.l
        run = []
        for index in range(first, first + cfg.l):
            if run and (index % SYMBOLS_PER_SLOT == 0 or symbol_invalid(cfg, index)):
                runs.append(run)
                run = []
            if not symbol_invalid(cfg, index):
                run.append(index)
        if run:
            runs.append(run)

    offset = RV_ORDER.index(cfg.rv_id)
    repetitions = []
    for n, run in enumerate(runs):
        length = len(run)
        omitted = length == 1 and cfg.l > 1
        uci = not omitted and n < 32 and bool(cfg.uci_mask >> n & 1)
        dmrs = cfg.dmrs[length]
        data = [run[0] + t for t in range(length) if not dmrs >> t & 1]
        repetitions.append(Repetition(n, run[0], length, RV_ORDER[(offset + n) % 4], omitted, uci, data))
    return repetitions


def ulsch_length(cfg, repetition):
    length = len(repetition.data_symbols) * cfg.msc
    if repetition.uci:
        length -= cfg.uci_overhead()
    return length


# RE CLASSIFICATION

Re = namedtuple('Re', 'kind index punctured punctured_index')


def take(left, step, available):
    if left >= len(available):
        return list(available)
    if left and (step == 0 or (left - 1) * step >= len(available)):
        raise ValueError('STEP %d does not fit %d of %d available REs' % (step, left, len(available)))
    return [available[m * step] for m in range(left)]


def classify_repetition(cfg, repetition):
    msc = cfg.msc
    symbols = []
    if not repetition.uci:
        for d in range(len(repetition.data_symbols)):
            symbols.append([Re(UL_SCH, d * msc + k, None, None) for k in range(msc)])
        return symbols

    reserved = cfg.ack_reserved
    left = dict(cfg.count)
    left_rsv = cfg.ack_rsv_count
    next_index = {HARQ_ACK: 0, CSI_PART1: 0, CSI_PART2: 0, UL_SCH: 0}

    def place(part, available):
        chosen = take(left[part], cfg.step[part], available)
        left[part] -= len(chosen)
        return chosen

    for _ in repetition.data_symbols:
        everything = range(msc)

        # HARQ-ACK or reserved REs
        part_a = set(place(HARQ_ACK, list(everything)))

        # CSI part 1 and part 2
        csi1 = set(place(CSI_PART1, [k for k in everything if k not in part_a]))
        csi2 = set(place(CSI_PART2, [k for k in everything
                                     if k not in csi1 and (reserved or k not in part_a)]))

        # HARQ-ACK inside the reserved REs
        punctured = set()
        if reserved:
            punctured = set(take(left_rsv, cfg.ack_rsv_step, sorted(part_a)))
            left_rsv -= len(punctured)

        entries = []
        for k in everything:
            if k in csi1:
                kind = CSI_PART1
            elif k in csi2:
                kind = CSI_PART2
            elif k in part_a and not reserved:
                kind = HARQ_ACK
            else:
                kind = UL_SCH
            index = next_index[kind]
            next_index[kind] += 1
            if k in punctured:
                entries.append(Re(HARQ_ACK, next_index[HARQ_ACK], kind, index))
                next_index[HARQ_ACK] += 1
            else:
                entries.append(Re(kind, index, None, None))
        symbols.append(entries)
    return symbols


# SOFT-BIT PLACEMENT

def compressed_position(cfg, position):
    if position < cfg.fill_start:
        return position
    if position < cfg.fill_start + cfg.fill_len:
        return cfg.fill_start
    return position - cfg.fill_len


def full_position(cfg, compressed):
    if compressed < cfg.fill_start:
        return compressed
    return compressed + cfg.fill_len


def row_pointers(cfg, rv, r):
    k0c = compressed_position(cfg, cfg.k0[rv])
    return [(k0c + i * r) % cfg.ncb_compressed for i in range(cfg.qm)]


def ulsch_soft_bit(cfg, rv, r, i, j):
    k0c = compressed_position(cfg, cfg.k0[rv])
    return full_position(cfg, (k0c + i * r + j) % cfg.ncb_compressed)


def uci_soft_bit(cfg, part, m, i):
    return cfg.base[part] + m * cfg.qm + i


def is_filler(cfg, position):
    return cfg.fill_start <= position < cfg.fill_start + cfg.fill_len


# TRANSMISSION

SentSymbol = namedtuple('SentSymbol', 'repetition slot symbol targets')
Beat = namedtuple('Beat', 'slot symbol subcarrier bit count llrs')


class Transmission:
    def __init__(self, cfg):
        self.cfg = cfg
        self.repetitions = schedule(cfg)
        self.symbols = []
        for repetition in self.repetitions:
            if repetition.omitted:
                continue
            r = ulsch_length(cfg, repetition)
            if r < 0:
                raise ValueError('UCI counts exceed the REs of repetition %d' % repetition.n)
            classes = classify_repetition(cfg, repetition)
            for index, entries in zip(repetition.data_symbols, classes):
                targets = []
                for re in entries:
                    for i in range(cfg.qm):
                        if re.kind == UL_SCH:
                            targets.append((ULSCH_BUFFER, ulsch_soft_bit(cfg, repetition.rv, r, i, re.index)))
                        else:
                            targets.append((UCI_BUFFER, uci_soft_bit(cfg, re.kind, re.index, i)))
                slot, symbol = divmod(index, SYMBOLS_PER_SLOT)
                self.symbols.append(SentSymbol(repetition, slot, symbol, targets))

    def llr_count(self):
        return sum(len(sent.targets) for sent in self.symbols)

    def beat_slices(self):
        # (sent symbol, first LLR within it, count) per beat
        slices = []
        for number, sent in enumerate(self.symbols):
            size = len(sent.targets)
            for start in range(0, size, LANES):
                slices.append((number, start, min(LANES, size - start)))
        return slices

    def beat_targets(self):
        return [self.symbols[number].targets[start:start + count]
                for number, start, count in self.beat_slices()]


def demapper_beats(transmission, llrs):
    if len(llrs) != transmission.llr_count():
        raise ValueError('%d LLRs for a transmission of %d' % (len(llrs), transmission.llr_count()))
    qm = transmission.cfg.qm
    offsets = [0]
    for sent in transmission.symbols:
        offsets.append(offsets[-1] + len(sent.targets))
    beats = []
    for number, start, count in transmission.beat_slices():
        sent = transmission.symbols[number]
        first = offsets[number] + start
        beats.append(Beat(sent.slot, sent.symbol, start // qm, start % qm, count, list(llrs[first:first + count])))
    return beats


# BLOCK

class ActiveTransmission:
    def __init__(self, transmission, ctx):
        self.transmission = transmission
        self.ctx = ctx
        self.slices = transmission.beat_slices()
        self.next_beat = 0

    def beats_left(self):
        return len(self.slices) - self.next_beat


class Block:
    def __init__(self):
        self.registers = {}
        self.ulsch = [[0] * ULSCH_SIZE for _ in range(2)]
        self.uci = [[0] * UCI_SIZE for _ in range(2)]
        self.drain_config = [None, None]
        self.active = None
        self.rejected = False
        self.tag_error = False
        self.waiting = None          # data of a commit held back by a drain of its context

    # AHB

    def write(self, address, data):
        # While a commit is pending, a write to a configuration register gets ERROR.
        if address in FIELD_MASKS and self.waiting is None:
            self.registers[address] = data & FIELD_MASKS[address]
        elif address == COMMIT:
            self.commit(data)

    def read(self, address):
        if address == ID:
            return ID_VALUE
        if address == STATUS:
            return self.status()
        return self.registers.get(address, 0)

    def status(self):
        # Settled value: every accepted beat written. Bits outside status_mask() read
        # either value.
        value = 0
        if self.waiting is not None:
            value |= PENDING
        if self.rejected:
            value |= REJECTED
        if self.active is not None:
            value |= ACTIVE
            value |= CTX1_BUSY if self.active.ctx else CTX0_BUSY
        if self.tag_error:
            value |= TAG_ERROR
        return value

    def status_mask(self):
        # A commit that waits for a drain of its context shows no busy bit, whatever the
        # claims that the core makes and drops meanwhile, so every bit has a fixed value.
        return PENDING | REJECTED | CORE_RESET | ACTIVE | CTX0_BUSY | CTX1_BUSY | TAG_ERROR

    def config(self):
        return Config(self.registers)

    # A commit written while a drain of its context runs or is requested. The checks act
    # at once, and a commit that passes them waits with PENDING high until release_commit.
    def hold_commit(self, data):
        if commit_errors(self.config()):
            self.rejected = True
            return False
        self.waiting = data
        return True

    def release_commit(self):
        data = self.waiting
        self.waiting = None
        return self.commit(data)

    def commit(self, data):
        ctx = data & 1
        new_data = bool(data >> 1 & 1)
        cfg = self.config()
        if commit_errors(cfg):
            self.rejected = True
            return False
        if self.active is not None:
            raise RuntimeError('commit while %d beats of the active transmission are left'
                               % self.active.beats_left())
        self.rejected = False
        self.tag_error = False
        if new_data:
            self.ulsch[ctx] = [0] * ULSCH_SIZE
            self.uci[ctx] = [0] * UCI_SIZE
        self.drain_config[ctx] = cfg
        active = ActiveTransmission(Transmission(cfg), ctx)
        self.active = active if active.beats_left() else None
        return True

    # DEMAPPER INPUT

    def beat(self, slot, symbol, subcarrier, bit, count, llrs):
        if self.active is None:
            raise RuntimeError('beat without an active transmission')
        active = self.active
        transmission = active.transmission
        qm = transmission.cfg.qm
        number, start, expected = active.slices[active.next_beat]
        sent = transmission.symbols[number]
        if (slot, symbol, subcarrier, bit, count) != (sent.slot, sent.symbol, start // qm, start % qm, expected):
            self.tag_error = True

        ulsch = self.ulsch[active.ctx]
        uci = self.uci[active.ctx]
        for lane in range(expected):
            llr = llrs[lane] if lane < len(llrs) else 0
            buffer, position = sent.targets[start + lane]
            if buffer == ULSCH_BUFFER:
                ulsch[position] = saturate(ulsch[position] + llr)
            else:
                uci[position] = saturate(uci[position] + llr)

        active.next_beat += 1
        if not active.beats_left():
            self.active = None

    def send(self, beats):
        for beat in beats:
            self.beat(*beat)

    # DRAINS

    def check_drain(self, ctx):
        if self.drain_config[ctx] is None:
            raise RuntimeError('drain of context %d that was never opened' % ctx)
        if self.active is not None and self.active.ctx == ctx:
            raise RuntimeError('drain of context %d before its last beat' % ctx)
        return self.drain_config[ctx]

    def ldpc_drain(self, ctx):
        cfg = self.check_drain(ctx)
        beats = ceil_div(cfg.ncb, LANES)
        drained = []
        for b in range(beats):
            value = 0
            for t in range(LANES):
                position = LANES * b + t
                soft = 0
                if position < cfg.ncb and not is_filler(cfg, position):
                    soft = self.ulsch[ctx][position]
                value |= (soft & 0xFF) << (8 * t)
            drained.append((value, int(b == beats - 1)))
        return drained

    def uci_drain(self, ctx, part):
        cfg = self.check_drain(ctx)
        if part not in UCI_PARTS or cfg.drained_count(part) == 0:
            return [(0, 1)]
        beats = ceil_div(cfg.drained_count(part) * cfg.qm, UCI_LANES)
        base = cfg.base[part]
        drained = []
        for b in range(beats):
            value = 0
            for t in range(UCI_LANES):
                value |= (self.uci[ctx][base + UCI_LANES * b + t] & 0xFF) << (8 * t)
            drained.append((value, int(b == beats - 1)))
        return drained
