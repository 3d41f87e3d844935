# ============================================================================
# srs_model.py
# Bit-exact reference model of the SRS engine
# ============================================================================

import math
from collections import deque

# ----------------------------------------------------------------------------
# Sizes and formats
# ----------------------------------------------------------------------------

RES_PER_SYMBOL = 792
BEATS_PER_SYMBOL = 396
ZC_LENGTH = 787
PHASES = 2 * ZC_LENGTH
BINS = 32
BLOCK_RES = 33
BLOCKS_PER_SUBBAND = 6
SUBBANDS = 4
SHIFTS = 8
USERS = 64
BEAMS = 32
CONFIG_WORDS = 128
LEAKAGE_WORDS = 256
TABLE_POWER_MAX = (1 << 26) - 1
COUNTER_MAX = 0xFFFF

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

ID = 0x000
STATUS = 0x004
FILTER = 0x008
AGE_TICK = 0x00C
POWER_FLOOR = 0x010
LEAK_THRESHOLD = 0x014
CFG_WDATA_LO = 0x020
CFG_WDATA_HI = 0x024
CFG_CMD = 0x028
CFG_RDATA_LO = 0x02C
CFG_RDATA_HI = 0x030
LEAK_WDATA = 0x040
LEAK_CMD = 0x044
LEAK_RDATA = 0x048
FRAME_ERR_COUNT0 = 0x080
DROP_COUNT0 = 0x090
CFG_ERR_COUNT = 0x0A0
OCC_ERR_COUNT = 0x0A4
QUEUE_DROP_COUNT = 0x0A8
SYMBOL_COUNT = 0x0AC

ID_VALUE = 0x53525301
FILTER_RESET = 0x003F0403
LEAK_THRESHOLD_RESET = 0xFF

# Writable bits of the read-write registers
RW_MASKS = {
    FILTER: 0x003F1F0F,
    AGE_TICK: 0x000000FF,
    POWER_FLOOR: 0x03FFFFFF,
    LEAK_THRESHOLD: 0x000000FF,
    CFG_WDATA_LO: 0xFFFFFFFF,
    CFG_WDATA_HI: 0xFFFFFFFF,
    LEAK_WDATA: 0xFFFFFFFF,
}

RESET_VALUES = {
    FILTER: FILTER_RESET,
    AGE_TICK: 0,
    POWER_FLOOR: 0,
    LEAK_THRESHOLD: LEAK_THRESHOLD_RESET,
    CFG_WDATA_LO: 0,
    CFG_WDATA_HI: 0,
    LEAK_WDATA: 0,
}

COUNTER_ADDRESSES = (
    [FRAME_ERR_COUNT0 + 4 * port for port in range(4)]
    + [DROP_COUNT0 + 4 * port for port in range(4)]
    + [CFG_ERR_COUNT, OCC_ERR_COUNT, QUEUE_DROP_COUNT, SYMBOL_COUNT]
)

MAPPED = set(RW_MASKS) | set(COUNTER_ADDRESSES) | {
    ID, STATUS, CFG_CMD, CFG_RDATA_LO, CFG_RDATA_HI, LEAK_CMD, LEAK_RDATA}

STATUS_CFG_ERR = 1 << 4
STATUS_OCC_ERR = 1 << 5
STATUS_QUEUE_DROP = 1 << 6
STATUS_DROP = 1 << 7
STATUS_INIT_DONE = 1 << 8


def is_mapped(address):
    return (address & 0xFFC) in MAPPED


# ----------------------------------------------------------------------------
# Sine and cosine tables
# ----------------------------------------------------------------------------

def _rounded(value):
    return math.floor(value + 0.5)


ZC_COS = [_rounded(2047 * math.cos(2 * math.pi * p / PHASES)) for p in range(PHASES)]
ZC_SIN = [_rounded(2047 * math.sin(2 * math.pi * p / PHASES)) for p in range(PHASES)]
TW_COS = [_rounded(2047 * math.cos(2 * math.pi * i / BINS)) for i in range(BINS)]
TW_SIN = [_rounded(2047 * math.sin(2 * math.pi * i / BINS)) for i in range(BINS)]


# ----------------------------------------------------------------------------
# Derotation
# ----------------------------------------------------------------------------

def phase_indices(root):
    """Phase index p(k) of every RE from the second-order recursion."""
    phases = []
    phase = 0
    step = (2 * root) % PHASES
    for _ in range(RES_PER_SYMBOL):
        phases.append(phase)
        phase = (phase + step) % PHASES
        step = (step + 2 * root) % PHASES
    return phases


def derotate(res, root):
    out = []
    for (xi, xq), phase in zip(res, phase_indices(root)):
        c = ZC_COS[phase]
        s = ZC_SIN[phase]
        out.append(((xi * c - xq * s) >> 11, (xi * s + xq * c) >> 11))
    return out


# ----------------------------------------------------------------------------
# Correlation
# ----------------------------------------------------------------------------

class Correlation:
    """Subband powers P(s, d) of one derotated symbol, with the largest block sum seen."""

    def __init__(self, derotated):
        self.subband = []
        self.largest_block_sum = 0
        for subband in range(SUBBANDS):
            total = [0] * BINS
            for block in range(subband * BLOCKS_PER_SUBBAND, (subband + 1) * BLOCKS_PER_SUBBAND):
                first = block * BLOCK_RES
                samples = derotated[first:first + BLOCK_RES]
                for d in range(BINS):
                    sum_i = 0
                    sum_q = 0
                    for offset, (yi, yq) in enumerate(samples):
                        index = ((first + offset) * d) & (BINS - 1)
                        c = TW_COS[index]
                        s = TW_SIN[index]
                        sum_i += (yi * c - yq * s) >> 11
                        sum_q += (yi * s + yq * c) >> 11
                    self.largest_block_sum = max(self.largest_block_sum, abs(sum_i), abs(sum_q))
                    total[d] += sum_i * sum_i + sum_q * sum_q
            self.subband.append(total)

    def reported(self, subband):
        return [value >> 12 for value in self.subband[subband]]


_correlation_cache = {}


def correlate(res, root):
    key = (tuple(res), root)
    result = _correlation_cache.get(key)
    if result is None:
        result = Correlation(derotate(res, root))
        _correlation_cache[key] = result
    return result


# ----------------------------------------------------------------------------
# Peak search
# ----------------------------------------------------------------------------

def window_start(shift):
    return 4 * ((SHIFTS - shift) % SHIFTS)


def window_peak(powers, shift):
    best = window_start(shift)
    for d in range(best + 1, best + 4):
        if powers[d] > powers[best]:
            best = d
    return best, powers[best]


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

def pack_report(power, delay, subband, user, port, beam, occasion, error, shift):
    return (power
            | delay << 32
            | subband << 37
            | user << 39
            | port << 45
            | beam << 47
            | occasion << 52
            | int(error) << 59
            | shift << 60)


def unpack_report(word):
    return {
        "power": word & 0xFFFFFFFF,
        "delay": (word >> 32) & 0x1F,
        "subband": (word >> 37) & 0x3,
        "user": (word >> 39) & 0x3F,
        "port": (word >> 45) & 0x3,
        "beam": (word >> 47) & 0x1F,
        "occasion": (word >> 52) & 0x7F,
        "error": (word >> 59) & 0x1,
        "shift": (word >> 60) & 0x7,
    }


def pack_tuser(beam, occasion, sequence):
    return beam | occasion << 5 | (sequence & 3) << 12


def pack_config(enable, occasion, root, shift):
    return int(enable) | occasion << 1 | root << 8 | shift << 18


def pack_request(candidates, tag, max_users):
    return candidates | tag << 64 | max_users << 72


def pack_response(tag, pairs):
    word = tag | len(pairs) << 8
    for index, (user, beam) in enumerate(pairs):
        word |= (user | beam << 6) << (16 + 11 * index)
    return word


def pack_re(i, q):
    return (i & 0xFFFF) | (q & 0xFFFF) << 16


def unpack_re(word):
    i = word & 0xFFFF
    q = (word >> 16) & 0xFFFF
    return (i - 0x10000 if i & 0x8000 else i, q - 0x10000 if q & 0x8000 else q)


# ----------------------------------------------------------------------------
# Occasion descriptor
# ----------------------------------------------------------------------------

class Descriptor:
    def __init__(self, occasion, root, users, errors):
        self.occasion = occasion
        self.root = root
        self.users = users
        self.errors = errors


def scan(config, occasion):
    """Descriptor of one occasion from a scan of words 0 to 127."""
    root = None
    users = [None] * SHIFTS
    errors = 0
    for word_index, word in enumerate(config):
        if not word & 1 or (word >> 1) & 0x7F != occasion:
            continue
        word_root = (word >> 8) & 0x3FF
        shift = (word >> 18) & 0x7
        if users[shift] is not None or (root is not None and word_root != root):
            errors += 1
            continue
        users[shift] = word_index // 2
        root = word_root
    return Descriptor(occasion, root if root is not None else 0, users, errors)


# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

class FramedSymbol:
    def __init__(self, tuser, beats, error, config):
        self.beam = tuser & 0x1F
        self.occasion = (tuser >> 5) & 0x7F
        self.sequence = (tuser >> 12) & 0x3
        self.error = error
        self.config = config
        res = []
        for beat in beats:
            res.append(unpack_re(beat & 0xFFFFFFFF))
            res.append(unpack_re(beat >> 32))
        res.extend([(0, 0)] * (RES_PER_SYMBOL - len(res)))
        self.res = res


class Framer:
    """Splits one port's beat stream into symbols by tlast and beat 395."""

    def __init__(self):
        self.beats = []
        self.tuser = 0
        self.discarding = False

    def push(self, data, last, tuser, config):
        if self.discarding:
            if last:
                self.discarding = False
            return None
        if not self.beats:
            self.tuser = tuser
        self.beats.append(data)
        if last:
            symbol = FramedSymbol(self.tuser, self.beats, len(self.beats) < BEATS_PER_SYMBOL, config)
            self.beats = []
            return symbol
        if len(self.beats) == BEATS_PER_SYMBOL:
            symbol = FramedSymbol(self.tuser, self.beats, True, config)
            self.beats = []
            self.discarding = True
            return symbol
        return None


def lane_reports(correlation, descriptor, port, beam, error):
    """Reports of one lane's symbol, in the order the lane sends them."""
    reports = []
    for subband in range(SUBBANDS):
        powers = correlation.reported(subband)
        for shift in range(SHIFTS):
            user = descriptor.users[shift]
            if user is None or user in descriptor.users[:shift]:
                continue
            delay, power = window_peak(powers, shift)
            for other in range(shift + 1, SHIFTS):
                if descriptor.users[other] == user:
                    other_delay, other_power = window_peak(powers, other)
                    if other_power > power or (other_power == power and other_delay < delay):
                        delay, power = other_delay, other_power
            word = pack_report(power, delay, subband, user, port, beam,
                               descriptor.occasion, error, shift)
            reports.append((word, False))
    if reports:
        reports[-1] = (reports[-1][0], True)
    return reports


# ----------------------------------------------------------------------------
# Tracker
# ----------------------------------------------------------------------------

def merge(symbol_reports):
    """Table updates of one symbol from the reports of all four lanes, in issue order."""
    sums = {}
    broken = set()
    for word, _ in symbol_reports:
        fields = unpack_report(word)
        key = (fields["shift"], fields["port"])
        entry = sums.setdefault(key, [0, fields["user"], fields["beam"]])
        entry[0] += fields["power"]
        if fields["error"]:
            broken.add(key)
    return [(key, sums[key]) for key in sorted(sums) if key not in broken]


def filtered(power, measurement, shift):
    return power + ((measurement - power) >> shift)


def leakage(table, source_beam, target_beam):
    word = table[source_beam << 3 | target_beam >> 2]
    return (word >> (8 * (target_beam & 3))) & 0xFF


def query(power, leak, candidates, max_users, floor, threshold):
    """Chosen (user, beam) pairs of one scheduler request."""
    best = []
    for user in range(USERS):
        if not candidates >> user & 1:
            continue
        row = power[user]
        beam = max(range(BEAMS), key=lambda b: (row[b], -b))
        if row[beam] >= floor:
            best.append((-row[beam], user, beam))
    limit = 4 if max_users > 4 else max_users
    chosen = []
    for _, user, beam in sorted(best):
        if len(chosen) == limit:
            break
        if all(leakage(leak, beam, other) <= threshold and leakage(leak, other, beam) <= threshold
               for _, other in chosen):
            chosen.append((user, beam))
    return chosen


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

def lagging(numbers):
    """Lanes whose heads differ from the newest, the lowest lane's that no other head follows by one."""
    if not numbers:
        return set()
    newest = None
    for port in sorted(numbers):
        if all((other - numbers[port]) % 4 != 1 for other in numbers.values()):
            newest = numbers[port]
            break
    if newest is None:
        newest = numbers[0]
    return {port for port, number in numbers.items() if number != newest}


class Engine:
    """Transaction-level model of the engine as seen at its ports."""

    def __init__(self):
        self.config = [0] * CONFIG_WORDS
        self.leak = [0] * LEAKAGE_WORDS
        self.core_reset()

    def core_reset(self):
        self.registers = dict(RESET_VALUES)
        self.cfg_rdata = 0
        self.leak_rdata = 0
        self.status = 0
        self.counters = {address: 0 for address in COUNTER_ADDRESSES}
        self.power = [[0] * BEAMS for _ in range(USERS)]
        self.framers = [Framer() for _ in range(4)]
        self.lanes = [deque() for _ in range(4)]
        self.reports = [[] for _ in range(4)]
        self.updates = []

    # Events

    def count(self, address, status_bit=0):
        self.counters[address] = min(self.counters[address] + 1, COUNTER_MAX)
        self.status |= status_bit

    def push_beat(self, port, data, last, tuser):
        symbol = self.framers[port].push(data, last, tuser, tuple(self.config))
        if symbol is None:
            return
        if symbol.error:
            self.count(FRAME_ERR_COUNT0 + 4 * port, 1 << port)
        if port == 0 and scan(symbol.config, symbol.occasion).errors:
            self.count(CFG_ERR_COUNT, STATUS_CFG_ERR)
        self.lanes[port].append(symbol)

    def queue_overflow(self):
        """The bench counts the dropped reports, so only the sticky bit is kept here."""
        self.status |= STATUS_QUEUE_DROP

    def sequence(self):
        """Starts and drops every symbol that the lanes now hold. Returns the starts."""
        starts = []
        while True:
            heads = {port: lane[0] for port, lane in enumerate(self.lanes) if lane}
            if len(heads) == 4 and len({symbol.sequence for symbol in heads.values()}) == 1:
                starts.append(self.start([lane.popleft() for lane in self.lanes]))
                continue
            numbers = {port: symbol.sequence for port, symbol in heads.items()}
            behind = lagging(numbers)
            for chosen in range(1, 16):
                subset = {port: number for port, number in numbers.items() if chosen >> port & 1}
                assert lagging(subset) <= behind, "heads %s: outcome depends on timing" % numbers
            if not behind:
                return starts
            for port in sorted(behind):
                self.lanes[port].popleft()
                self.count(DROP_COUNT0 + 4 * port, STATUS_DROP)

    def start(self, symbols):
        descriptor = scan(symbols[0].config, symbols[0].occasion)
        self.count(SYMBOL_COUNT)
        if any(symbol.occasion != descriptor.occasion for symbol in symbols):
            self.count(OCC_ERR_COUNT, STATUS_OCC_ERR)
        symbol_reports = []
        for port, symbol in enumerate(symbols):
            mismatch = symbol.occasion != descriptor.occasion
            if not any(user is not None for user in descriptor.users):
                continue
            correlation = correlate(symbol.res, descriptor.root)
            reports = lane_reports(correlation, descriptor, port, symbol.beam,
                                   symbol.error or mismatch)
            self.reports[port].extend(reports)
            symbol_reports.extend(reports)
        filter_shift = self.registers[FILTER] & 0xF
        power_shift = (self.registers[FILTER] >> 8) & 0x1F
        for (shift, port), (total, user, beam) in merge(symbol_reports):
            measurement = min(total >> power_shift, TABLE_POWER_MAX)
            self.power[user][beam] = filtered(self.power[user][beam], measurement, filter_shift)
            self.updates.append((user, beam, measurement))
        return descriptor, symbols, symbol_reports

    # Registers

    def read(self, address):
        address &= 0xFFC
        if address == ID:
            return ID_VALUE
        if address == STATUS:
            return self.status | STATUS_INIT_DONE
        if address in RW_MASKS:
            return self.registers[address]
        if address in self.counters:
            return self.counters[address]
        if address == CFG_RDATA_LO:
            return self.cfg_rdata & 0xFFFFFFFF
        if address == CFG_RDATA_HI:
            return self.cfg_rdata >> 32
        if address == LEAK_RDATA:
            return self.leak_rdata
        return 0

    def write(self, address, data):
        address &= 0xFFC
        if address in RW_MASKS:
            self.registers[address] = data & RW_MASKS[address]
        elif address == STATUS:
            self.status &= ~(data & 0xFF)
        elif address in self.counters:
            self.counters[address] = 0
        elif address == CFG_CMD:
            word = data & 0x7F
            if data >> 31 & 1:
                self.config[word] = self.registers[CFG_WDATA_HI] << 32 | self.registers[CFG_WDATA_LO]
            else:
                self.cfg_rdata = self.config[word]
        elif address == LEAK_CMD:
            word = data & 0xFF
            if data >> 31 & 1:
                self.leak[word] = self.registers[LEAK_WDATA]
            else:
                self.leak_rdata = self.leak[word]

    def query(self, candidates, max_users):
        return query(self.power, self.leak, candidates, max_users,
                     self.registers[POWER_FLOOR], self.registers[LEAK_THRESHOLD])
