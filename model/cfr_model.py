# ============================================================================
# cfr_model.py : bit-exact reference model of the slice
# ============================================================================

import copy
import math

import numpy as np

POINTS = 1024
STAGES = 10
TAPS = 256
KERNEL_WORDS = 128
LATENCY = 80
PULSE_PAIRS = 128
PULSE_LEAD = 64


# ============================================================================
# Words and fields
# ============================================================================

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def pack_complex(real, imag):
    return ((imag & 0xFFFF) << 16) | (real & 0xFFFF)


def unpack_complex(word):
    return signed(word, 16), signed(word >> 16, 16)


def pack_pair(lane0, lane1):
    return (pack_complex(*lane1) << 32) | pack_complex(*lane0)


def unpack_pair(word):
    return unpack_complex(word & 0xFFFFFFFF), unpack_complex(word >> 32)


def bitrev10(n):
    return int(format(n, "010b")[::-1], 2)


# ============================================================================
# Host tables
# ============================================================================

def twiddle_table():
    words = []
    for k in range(256):
        angle = 2.0 * math.pi * k / POINTS
        real = int(math.floor(32767.0 * math.cos(angle) + 0.5))
        imag = int(math.floor(32767.0 * math.sin(angle) + 0.5))
        words.append(pack_complex(real, imag))
    return words


def gain_interval_middle(index):
    position = index >> 3
    fraction = index & 7
    return (2.0 ** position) * (1.0 + (fraction + 0.5) / 8.0)


def gain_table(threshold):
    words = []
    for index in range(256):
        middle = gain_interval_middle(index)
        if middle <= threshold:
            words.append(0)
            continue
        gain = 1.0 - math.sqrt(threshold / middle)
        words.append(max(0, min(65535, int(math.floor(gain * 65536.0 + 0.5)))))
    return words


# ============================================================================
# Peak detector
# ============================================================================

def magnitude(sample):
    real, imag = sample
    return real * real + imag * imag


def gain_index(m):
    if m == 0:
        return 0
    position = m.bit_length() - 1
    if position >= 3:
        fraction = (m >> (position - 3)) & 7
    else:
        fraction = (m << (3 - position)) & 7
    return 8 * position + fraction


def complex_error(gain, sample):
    real, imag = sample
    return (gain * real + (1 << 15)) >> 16, (gain * imag + (1 << 15)) >> 16


def samples_of(pairs):
    samples = []
    for valid, word in pairs:
        lane0, lane1 = unpack_pair(word) if valid else ((0, 0), (0, 0))
        samples.append(lane0)
        samples.append(lane1)
    return samples


def detect(samples, threshold):
    # Samples outside the stream are zero, as pairs with in_valid low.
    m = [magnitude(sample) for sample in samples]
    peaks = {}
    for s, value in enumerate(m):
        before = m[s - 1] if s > 0 else 0
        after = m[s + 1] if s + 1 < len(m) else 0
        if value > threshold and value > before and value >= after:
            peaks[s >> 1] = s
    return peaks, m


def gain_access_pair(peaks, request_pair):
    for pair in range(request_pair, request_pair + PULSE_PAIRS):
        if pair not in peaks:
            return pair
    return request_pair + PULSE_PAIRS


# ============================================================================
# Kernel words
# ============================================================================

def kernel_taps(words):
    taps = []
    for word in words:
        taps.append(unpack_complex(word & 0xFFFFFFFF))
        taps.append(unpack_complex(word >> 32))
    taps.append((0, 0))
    return taps


def kernel_words(taps):
    return [(pack_complex(*taps[2 * k + 1]) << 32) | pack_complex(*taps[2 * k])
            for k in range(KERNEL_WORDS)]


# ============================================================================
# Sample path
# ============================================================================

def product(error, tap):
    error_i, error_q = error
    tap_i, tap_q = tap
    q_i = error_i * tap_i - error_q * tap_q
    q_q = error_i * tap_q + error_q * tap_i
    return (q_i + (1 << 14)) >> 15, (q_q + (1 << 14)) >> 15


def run_samples(pairs, threshold, gain_words, swaps, generators,
                gain_accesses=None, saturations=None, differences=None,
                lookups=None):
    """Output pairs, counters and the peak log for one stream.

    pairs          list of (in_valid, in_data)
    swaps          list of (pair, kernel words), kernel in service from pair on
    gain_accesses  dict pair -> (index, word or None), ring access in that
                   pair's lookup cycle (None reads)
    saturations    list that takes each pair's saturation_mask(), zero for a
                   pair with in_valid low
    differences    list that takes each pair's four exact differences, of
                   pairs with in_valid low as well
    lookups        list that takes (pair, index) of each gain-table read by
                   the detector, one for every qualified peak whose lookup
                   cycle no ring access takes, with or without a kernel
    """
    gain_accesses = gain_accesses or {}
    samples = samples_of(pairs)
    peaks, m = detect(samples, threshold)
    gains = list(gain_words)
    swap_at = dict(swaps)

    counters = {"cancelled": 0, "dropped": 0, "blocked": 0}
    free_from = [0] * generators
    kernel = None
    log = []
    correction = [[0, 0] for _ in samples]

    for pair in range(len(pairs)):
        if pair in swap_at:
            kernel = kernel_taps(swap_at[pair])

        # Lookup cycle
        access = gain_accesses.get(pair)
        s0 = peaks.get(pair)
        if s0 is not None and access is None and lookups is not None:
            lookups.append((pair, gain_index(m[s0])))
        if s0 is not None and kernel is not None:
            free = [g for g in range(generators) if free_from[g] <= pair]

            # A peak that meets a ring access counts as blocked, even when
            # every generator is busy as well.
            if access is not None:
                counters["blocked"] += 1
                log.append((pair, s0 & 1, None, "blocked"))
            elif not free:
                counters["dropped"] += 1
                log.append((pair, s0 & 1, None, "dropped"))
            else:
                generator = free[0]
                free_from[generator] = pair + PULSE_PAIRS
                counters["cancelled"] += 1
                gain = gains[gain_index(m[s0])] & 0xFFFF
                error = complex_error(gain, samples[s0])
                log.append((pair, s0 & 1, generator, "cancelled"))

                # Pulse
                for index in range(1, TAPS):
                    s = s0 - 128 + index
                    if 0 <= s < len(samples):
                        c_i, c_q = product(error, kernel[index])
                        correction[s][0] += c_i
                        correction[s][1] += c_q

        # Ring write after the lookup
        if access is not None and access[1] is not None:
            gains[access[0]] = access[1] & 0xFFFFFFFF

    outputs = []
    for pair, (valid, _) in enumerate(pairs):
        exact = []
        for s in (2 * pair, 2 * pair + 1):
            x_i, x_q = samples[s]
            exact += [x_i - correction[s][0], x_q - correction[s][1]]
        if differences is not None:
            differences.append(exact)
        if saturations is not None:
            saturations.append(saturation_mask(exact) if valid else 0)
        if not valid:
            outputs.append((0, 0))
            continue
        lanes = [(sat16(exact[0]), sat16(exact[1])), (sat16(exact[2]), sat16(exact[3]))]
        outputs.append((1, pack_pair(*lanes)))
    return outputs, counters, log


def run_ports(pairs, threshold, gain_words, swaps, generators,
              gain_accesses=None, saturations=None):
    """Port values after each rising edge, input pair n sampled at edge n.

    Returns a list of (out_valid, out_data) for edges 0 to len(pairs) + 79.
    saturations takes the saturation mask of the pair that out_data takes
    at each of those edges.
    """
    masks = []
    outputs, counters, log = run_samples(pairs, threshold, gain_words, swaps,
                                         generators, gain_accesses, masks)
    if saturations is not None:
        saturations.extend([0] * LATENCY + masks)
    return [(0, 0)] * LATENCY + outputs, counters, log


# ============================================================================
# Output saturated flag (STATUS bit 5)
# ============================================================================

FULL_SCALE_HIGH = 32767
FULL_SCALE_LOW = -32768


def saturation_mask(components, fault=None):
    """Bit c for a component above 32,767, bit 4 + c for one below -32,768.

    components are a pair's exact differences: lane 0 I and Q, then lane 1
    I and Q. fault "boundary" counts a difference of exactly 32,767 or
    -32,768 as well.
    """
    edge = 1 if fault == "boundary" else 0
    mask = 0
    for c, value in enumerate(components):
        if value > FULL_SCALE_HIGH - edge:
            mask |= 1 << c
        if value < FULL_SCALE_LOW + edge:
            mask |= 1 << (4 + c)
    return mask


def output_saturated_flag(events, clears, resets, fault=None):
    """STATUS bit 5 at each clk edge.

    events[k]  out_data takes a pair with out_valid high and a saturation
               mask other than zero at edge k
    clears[k]  a STATUS write with data bit 5 ends its execute cycle at edge
               k and is not cancelled
    resets[k]  the core is in reset at edge k
    Returns (reads, flags): what a STATUS read executed at edge k returns,
    which is the flag before the edge, and the flag after edge k. The flag
    starts cleared, as rst_n leaves it. A ring reset is no input, because it
    only decides whether a write is cancelled. fault "clear_wins" lets a
    clear override an event at the same edge.
    """
    flag = 0
    reads = []
    flags = []
    for event, clear, reset in zip(events, clears, resets):
        reads.append(flag)
        if reset:
            flag = 0
        elif fault == "clear_wins" and clear:
            flag = 0
        elif event:
            flag = 1
        elif clear:
            flag = 0
        flags.append(flag)
    return reads, flags


# ============================================================================
# Kernel engine
# ============================================================================

def twiddle_arrays(twiddle_words):
    parts = [unpack_complex(word) for word in twiddle_words]
    cos = np.array([part[0] for part in parts], dtype=np.int64)
    sin = np.array([part[1] for part in parts], dtype=np.int64)
    return cos, sin


def ifft(spectrum_words, twiddle_words, fault=None, saturations=None):
    """Buffer B after stage 9, indexed by point, as (real, imag) int64 arrays.

    fault "twiddle" gives the second butterfly of each last-stage cycle the
    exponent 256 instead of 0.
    """
    parts = [unpack_complex(word) for word in spectrum_words]
    real = np.array([part[0] for part in parts], dtype=np.int64)
    imag = np.array([part[1] for part in parts], dtype=np.int64)
    cos, sin = twiddle_arrays(twiddle_words)
    points = np.arange(POINTS)

    for s in range(STAGES):
        half = 512 >> s
        a = points[(points & half) == 0]
        b = a + half
        k = (a % half) << s
        if s == STAGES - 1 and fault == "twiddle":
            k = np.where(a & 2, 256, k)

        # Sum half
        sum_real = (real[a] + real[b] + 1) >> 1
        sum_imag = (imag[a] + imag[b] + 1) >> 1

        # Difference half
        d_real = real[a] - real[b]
        d_imag = imag[a] - imag[b]
        low = k < 256
        c = cos[np.where(low, k, k - 256)]
        s_ = sin[np.where(low, k, k - 256)]
        rot_real = np.where(low, d_real * c - d_imag * s_, -d_real * s_ - d_imag * c)
        rot_imag = np.where(low, d_real * s_ + d_imag * c, d_real * c - d_imag * s_)
        rot_real = (rot_real + (1 << 15)) >> 16
        rot_imag = (rot_imag + (1 << 15)) >> 16
        if saturations is not None:
            over = (rot_real > 32767) | (rot_real < -32768)
            over |= (rot_imag > 32767) | (rot_imag < -32768)
            saturations.append(int(np.count_nonzero(over)))

        real[a], imag[a] = sum_real, sum_imag
        real[b] = np.clip(rot_real, -32768, 32767)
        imag[b] = np.clip(rot_imag, -32768, 32767)
    return real, imag


def ifft_output(buffer_b):
    """Output x[n] in natural order from buffer B."""
    real, imag = buffer_b
    order = np.array([bitrev10(n) for n in range(POINTS)])
    return real[order], imag[order]


def window_coefficient(a0, a1, t, twiddle_words, fault=None):
    index = (4 * t) % 256
    quadrant = ((4 * t) >> 8) % 4
    if fault == "window":
        quadrant = 0
    c, s = unpack_complex(twiddle_words[index])
    cos = (c, -s, -c, s)[quadrant]
    return ((a0 << 15) - a1 * cos + (1 << 14)) >> 15


def window_pass(buffer_b, twiddle_words, window, out_shift, fault=None):
    """Kernel taps h[0..255] from buffer B. window = {a1, a0} as one word."""
    a0 = window & 0xFFFF
    a1 = (window >> 16) & 0xFFFF
    sh = out_shift & 0xF
    rounding = 1 << (14 - sh) if sh < 15 else 0
    real, imag = buffer_b
    taps = [(0, 0)]
    for t in range(1, TAPS):
        n = (t - 128) % POINTS
        point = bitrev10(n)
        v_real, v_imag = int(real[point]), int(imag[point])
        w = window_coefficient(a0, a1, t, twiddle_words, fault)
        taps.append((sat16((v_real * w + rounding) >> (15 - sh)),
                     sat16((v_imag * w + rounding) >> (15 - sh))))
    return taps


def build_kernel(spectrum_words, twiddle_words, window, out_shift, fault=None):
    buffer_b = ifft(spectrum_words, twiddle_words, fault)
    return kernel_words(window_pass(buffer_b, twiddle_words, window, out_shift,
                                    fault))


# ============================================================================
# Ring commands and engine state
# ============================================================================

OPCODE_ACK = 0x8
OPCODE_READ_DATA = 0x9
OPCODE_REFUSED = 0xA

ENGINE_IDLE = "IDLE"
ENGINE_BUSY = "BUSY"
ENGINE_READY = "READY"

PHASE_IFFT = "IFFT"
PHASE_WAIT = "WAIT"
PHASE_WINDOW = "WINDOW"

SPECTRUM_BASE = 0x1000
TWIDDLE_BASE = 0x1400


class EngineCommands:
    """Answers and STATUS of ring commands, one command at a time in order.

    BUSY stands for IFFT, WAIT and WINDOW, which phase keeps. A plan-change
    command makes the engine busy before the next command executes,
    whatever state it finds. run_complete() stands for the cycle that sets
    kernel-ready. ifft_done(), pass_start() and pass_end() step a run
    through its phases by the command table, and engine_failure() marks a
    counted parity failure of an engine read.

    The tables are kept as stored 34-bit words (ParityTables), so a table
    write forms parity under parity_control and a ring read counts a
    failure in ring_failures while parity_control bit 0 is set.

    fault "open_port" lets the first table access behind a plan-change
    command through, as if busy rose after it. Faults of the failed run:
    "failed_swap" lets a failed pass set kernel-ready, "regen_written" lets
    it record REGEN_CYCLES, "repeat_pass" completes a pending command by a
    repeat of the window pass marked per pass, "no_restart" drops a pending
    command, and "port_closed" keeps the engine busy after a failed run
    with none pending.
    """

    def __init__(self, spectrum_words, twiddle_words, fault=None, gain_words=None):
        self.tables = ParityTables(spectrum_words, twiddle_words,
                                   gain_words if gain_words is not None else [0] * 256,
                                   fault)
        self.fault = fault
        self.core_reset()

    def core_reset(self):
        """rst_n alone: registers and engine restart, the tables keep their words."""
        self.parity_control = 0
        self.ring_failures = []
        self.state = ENGINE_IDLE
        self.phase = None
        self.kernel_valid = False
        self.swaps = 0
        self.refused = False
        self.port_open_once = False

        # Run
        self.joined = False
        self.repeat = False
        self.buffer_failed = False
        self.pass_failed = False
        self.buffer_corrupt = False
        self.pass_corrupt = False
        self.command_cycle = None
        self.regen_cycles = 0
        self.shadow_writes = []
        self.ready_corrupt = False
        self.swapped = []

    @property
    def spectrum(self):
        return [self.tables.data(SPECTRUM_BASE + f) for f in range(POINTS)]

    @property
    def twiddles(self):
        return [self.tables.data(TWIDDLE_BASE + k) for k in range(256)]

    def start_run(self):
        self.state = ENGINE_BUSY
        self.phase = PHASE_IFFT
        self.joined = False
        self.repeat = False
        self.buffer_failed = False
        self.pass_failed = False
        self.buffer_corrupt = False

    def plan_change(self, cycle=None):
        if self.state == ENGINE_BUSY:
            self.joined = True
            if self.phase == PHASE_WINDOW:
                self.repeat = True
        else:
            self.start_run()
        self.command_cycle = cycle
        self.port_open_once = self.fault == "open_port"

    def run_complete(self):
        if self.state == ENGINE_BUSY:
            self.state = ENGINE_READY
            self.phase = None
            self.ready_corrupt = False

    def ifft_done(self):
        self.phase = PHASE_WAIT

    def pass_start(self):
        self.phase = PHASE_WINDOW
        self.repeat = False
        self.pass_failed = self.buffer_failed
        self.pass_corrupt = False

    def engine_failure(self, read):
        """A counted failure of a "spectrum", "ifft_twiddle" or "window_twiddle" read."""
        if read in ("spectrum", "ifft_twiddle") and self.phase == PHASE_IFFT:
            self.buffer_failed = True
            self.buffer_corrupt = True
        elif read == "window_twiddle" and self.phase == PHASE_WINDOW:
            self.pass_failed = True
            self.pass_corrupt = True
        else:
            raise ValueError("no %s read in phase %s" % (read, self.phase))

    def pass_end(self, cycle=None):
        """The last cycle of a window pass, which writes the shadow kernels."""
        failed = self.pass_failed or self.buffer_failed
        corrupt = self.pass_corrupt or self.buffer_corrupt
        if self.fault == "failed_swap":
            failed = False
        self.shadow_writes.append((cycle, corrupt))

        if not failed and self.repeat:
            self.phase = PHASE_WAIT
        elif not failed:
            self.state = ENGINE_READY
            self.phase = None
            self.ready_corrupt = corrupt
            if cycle is not None and self.command_cycle is not None:
                self.regen_cycles = cycle - self.command_cycle
        elif self.fault == "regen_written" and self.command_cycle is not None:
            self.regen_cycles = cycle - self.command_cycle

        # A failed pass: a command pending since the run started gets a
        # full run, and without one the port opens with kernel-ready clear.
        if failed and self.joined and self.fault == "repeat_pass":
            self.phase = PHASE_WAIT
            self.buffer_failed = False
        elif failed and self.joined and self.fault != "no_restart":
            self.start_run()
        elif failed and self.fault != "port_closed":
            self.state = ENGINE_IDLE
            self.phase = None
        elif failed:
            self.phase = None

    def frame_sync(self):
        if self.state == ENGINE_READY:
            self.state = ENGINE_IDLE
            self.kernel_valid = True
            self.swaps = (self.swaps + 1) % 256
            self.swapped.append(self.ready_corrupt)
            return True
        return False

    def status(self):
        return ((self.swaps << 8) | (int(self.refused) << 3)
                | (int(self.state == ENGINE_BUSY) << 2)
                | (int(self.state == ENGINE_READY) << 1) | int(self.kernel_valid))

    def write_status(self, data):
        if data & 0x8:
            self.refused = False

    def write_parity_control(self, data):
        self.parity_control = data & PARITY_CONTROL_MASK

    def table_access(self, write, address, data=0):
        """(opcode, answer data) of a spectrum or twiddle access."""
        if not (address >> 10 == SPECTRUM_BASE >> 10 or address >> 8 == TWIDDLE_BASE >> 8):
            raise ValueError("0x%04X is not a spectrum or twiddle address" % address)
        open_once, self.port_open_once = self.port_open_once, False
        if self.state == ENGINE_BUSY and not open_once:
            self.refused = True
            return OPCODE_REFUSED, 0
        if write:
            self.tables.write(address, data, self.parity_control)
            return OPCODE_ACK, 0

        # A failing read answers the data bits as stored
        failure = self.tables.check(address, READER_RING)
        if failure and self.parity_control & PARITY_ENABLE:
            self.ring_failures.append(failure)
        return OPCODE_READ_DATA, self.tables.data(address)


def table_access_near_end(commands, write, address, data=0):
    """Both allowed outcomes of an access sent as a run may end.

    Returns [(opcode, answer data, STATUS right behind, model after)] for the
    access executing before and after kernel-ready. The order is free because
    the host cannot place a command on a given clk cycle.
    """
    outcomes = []
    for ended in (False, True):
        trial = copy.deepcopy(commands)
        if ended:
            trial.run_complete()
        opcode, word = trial.table_access(write, address, data)
        outcomes.append((opcode, word, trial.status(), trial))
    return outcomes


# ============================================================================
# Table parity (release 5.0)
# ============================================================================

GAIN_BASE = 0x1800

PARITY_ENABLE = 0x1
PARITY_INVERT_LOW = 0x2
PARITY_INVERT_HIGH = 0x4
PARITY_CONTROL_MASK = 0x7
PARITY_ERROR_MASK = 0xFFFFF
STATUS_PARITY = 0x40

READER_RING = 0
READER_DETECTOR = 1
READER_ENGINE = 2

# Edges from a macro's read edge to the edge that loads its check result,
# and from there to the edge that sets STATUS bit 6, equal for every reader
CHECK_LATENCY = 1
FLAG_DELAY = 1


def config_word(generators):
    """CONFIG: generators, table parity present (bit 4), latency."""
    return (LATENCY << 8) | (1 << 4) | (generators & 0xF)


def xor_bits(value):
    return bin(value).count("1") & 1


def parity_code(word, control=0, fault=None):
    """34-bit stored word of a table write under PARITY_CONTROL control.

    Bit 32 is the even parity of bits 15:0 and bit 33 that of bits 31:16,
    each inverted while control bit 1 or 2 is set. fault "code" forms each
    parity bit from the other half, "inject_low" ignores control bit 1 and
    "inject_high" lets control bit 2 invert bit 32.
    """
    word &= 0xFFFFFFFF
    low = xor_bits(word & 0xFFFF)
    high = xor_bits(word >> 16)
    if fault == "code":
        low, high = high, low
    if control & PARITY_INVERT_LOW and fault != "inject_low":
        low ^= 1
    if control & PARITY_INVERT_HIGH:
        if fault == "inject_high":
            low ^= 1
        else:
            high ^= 1
    return (high << 33) | (low << 32) | word


def parity_halves(stored):
    """(low half failed, high half failed) of a stored 34-bit word.

    A word never written since power-up (None) is unknown and fails both.
    """
    if stored is None:
        return 1, 1
    low = xor_bits(stored & 0xFFFF) ^ ((stored >> 32) & 1)
    high = xor_bits((stored >> 16) & 0xFFFF) ^ ((stored >> 33) & 1)
    return low, high


def parity_error_word(failure):
    """PARITY_ERROR of a failure (ring address, low, high, reader)."""
    address, low, high, reader = failure
    word = (reader << 18) | (high << 17) | (low << 16) | (address & 0xFFFF)
    return word & PARITY_ERROR_MASK


def table_location(address):
    """(macro, row) that holds the word at a ring address.

    Spectrum word f is point f, in bank (sum of its base-4 digits) mod 4 at
    row f >> 2.
    """
    if SPECTRUM_BASE <= address < SPECTRUM_BASE + POINTS:
        f = address - SPECTRUM_BASE
        bank = sum((f >> shift) & 3 for shift in range(0, 10, 2)) % 4
        return "spectrum_%d" % bank, f >> 2
    if TWIDDLE_BASE <= address < TWIDDLE_BASE + 256:
        return "twiddle", address - TWIDDLE_BASE
    if GAIN_BASE <= address < GAIN_BASE + 256:
        return "gain", address - GAIN_BASE
    raise ValueError("0x%04X is not a table address" % address)


class ParityTables:
    """Stored 34-bit words of the spectrum, twiddle and gain tables.

    A word never written holds None (unknown after power-up).
    """

    def __init__(self, spectrum_words=None, twiddle_words=None, gain_words=None,
                 fault=None):
        self.fault = fault
        self.words = {}
        for base, count, words in ((SPECTRUM_BASE, POINTS, spectrum_words),
                                   (TWIDDLE_BASE, 256, twiddle_words),
                                   (GAIN_BASE, 256, gain_words)):
            for index in range(count):
                value = None if words is None else parity_code(words[index], 0, fault)
                self.words[base + index] = value

    def write(self, address, data, control=0):
        if address not in self.words:
            raise ValueError("0x%04X is not a table address" % address)
        self.words[address] = parity_code(data, control, self.fault)

    def flip(self, address, bit):
        """Invert stored bit 0 to 33 of one word, as an upset does."""
        self.words[address] ^= 1 << bit

    def data(self, address):
        """The 32 data bits as stored."""
        stored = self.words[address]
        return None if stored is None else stored & 0xFFFFFFFF

    def check(self, address, reader):
        """The failure of a real read of the word, or None."""
        low, high = parity_halves(self.words[address])
        if low or high:
            return address, low, high, reader
        return None


class ParityMacro:
    """One 256x34 table macro, edge by edge, with its read-valid bit.

    The read data are registered, hold while the macro is idle, and a write
    returns the old word. Only a read (chip enable with write low) makes
    its word valid for the check.
    """

    def __init__(self, base, words=None):
        self.base = base
        self.words = list(words) if words is not None else [None] * 256
        self.rdata = None
        self.address = None

    def edge(self, enable, write, row=0, wdata=0):
        """(read data, read valid, ring address of the data) after the edge."""
        if not enable:
            return self.rdata, False, self.address
        old = self.words[row]
        self.rdata = old
        self.address = self.base + row
        if write:
            self.words[row] = wdata
            return old, False, self.address
        return old, True, self.address


def read_checks(macro, accesses, enables, resets, reader, latency=CHECK_LATENCY,
                fault=None):
    """Counted failures of one macro by the edge that loads their result.

    accesses[k]  None (idle) or (write, row, stored word) at edge k
    enables[k]   PARITY_CONTROL bit 0 in the cycle ending at edge k
    resets[k]    the core is in reset at edge k
    Returns a list with, for each edge, the failure whose check result is
    loaded at that edge, or None. A read at edge k is counted at edge
    k + latency only if bit 0 is set and the core is out of reset there.
    fault "held_word" checks the held word of an idle macro as well,
    "write_word" the word that a write returns, "enable" ignores bit 0 and
    "enable_edge" takes bit 0 at the read edge instead.
    """
    results = [None] * len(accesses)
    for k, access in enumerate(accesses):
        if access is None:
            stored, valid, address = macro.edge(False, False)
            valid = valid or (fault == "held_word" and address is not None)
        else:
            write, row, wdata = access
            stored, valid, address = macro.edge(True, write, row, wdata)
            valid = valid or (fault == "write_word" and write)
        result = k + latency
        if not valid or result >= len(accesses):
            continue
        enabled = enables[k] if fault == "enable_edge" else enables[result]
        if fault == "enable":
            enabled = True
        if not enabled or resets[result]:
            continue
        low, high = parity_halves(stored)
        if low or high:
            results[result] = (address, low, high, reader)
    return results


def capture_order(failures, fault=None):
    """The failure that PARITY_ERROR takes when several arrive at one edge.

    The lowest ring address wins (spectrum before twiddle before gain).
    fault "capture_order" takes the highest.
    """
    if fault == "capture_order":
        return max(failures, key=lambda failure: failure[0])
    return min(failures, key=lambda failure: failure[0])


def parity_error_flag(failures, writes, resets, fault=None):
    """STATUS bit 6 and PARITY_ERROR at each clk edge.

    failures[k]  counted failures that act at edge k, each (ring address,
                 low, high, reader), an empty list for none
    writes[k]    data of a STATUS write that ends its execute cycle at edge
                 k and is not cancelled, or None
    resets[k]    the core is in reset at edge k
    Returns (reads, flags, error_reads, errors): what a STATUS bit 6 and a
    PARITY_ERROR read executed at edge k return, which are the values
    before the edge, and both values after edge k. PARITY_ERROR takes a
    failure when bit 6 is set from clear and when a clearing write meets a
    new failure, and holds otherwise. fault "clear_wins" lets a clear
    override a failure at the same edge, "capture_held" keeps the old
    capture when a clearing write meets a new failure, "own_bit" lets any
    STATUS write with a flag bit (3 to 6) clear bit 6, and "capture_order"
    captures the highest address of an edge.
    """
    flag = 0
    error = 0
    reads, flags, error_reads, errors = [], [], [], []
    own = 0x78 if fault == "own_bit" else STATUS_PARITY
    for failing, data, reset in zip(failures, writes, resets):
        reads.append(flag)
        error_reads.append(error)
        clear = data is not None and bool(data & own)
        if reset:
            flag = 0
            error = 0
        elif fault == "clear_wins" and clear:
            flag = 0
        elif failing:
            if not flag or (clear and fault != "capture_held"):
                error = parity_error_word(capture_order(failing, fault))
            flag = 1
        elif clear:
            flag = 0
        flags.append(flag)
        errors.append(error)
    return reads, flags, error_reads, errors


# ============================================================================
# Engine runs in time
# ============================================================================

# Round phase lengths of a run. They stand for the RTL's cycle counts
# (Evansite-CFR specification, section 3.4, Table 3), which differ by a few.
IFFT_CYCLES = 2680
GUARD_CYCLES = 130
PASS_CYCLES = 260
PASS_TAPS = 255


def engine_reads(phase, offset):
    """(read, ring address) of each table word read at a cycle of a phase.

    Cycle a of stage 0 reads X[a], X[a + 256], X[a + 512], X[a + 768] and
    T_a, the four points of its two butterflies, and cycle t - 1 of a window
    pass reads T at 4t mod 256. The RTL may order a stage otherwise. The
    twiddle reads of stages 1 to 9 are left out, since a failing twiddle
    has already failed the run in stage 0.
    """
    if phase == PHASE_IFFT and offset < 256:
        reads = [("spectrum", SPECTRUM_BASE + offset + 256 * j) for j in range(4)]
        reads.append(("ifft_twiddle", TWIDDLE_BASE + offset))
        return reads
    if phase == PHASE_WINDOW and offset < PASS_TAPS:
        return [("window_twiddle", TWIDDLE_BASE + (4 * (offset + 1)) % 256)]
    return []


def engine_run(commands, length, command_cycles=(), frame_syncs=(), enabled=None,
               latency=CHECK_LATENCY, last_swap=None, ifft_cycles=IFFT_CYCLES,
               pass_cycles=PASS_CYCLES):
    """Runs of an EngineCommands, cycle by cycle, with round phase lengths.

    A command executes at its cycle and a run it starts begins its IFFT in
    the next. A frame_sync acts before a command in the same cycle.
    ifft_cycles and pass_cycles replace the round phase lengths, the
    pass counting its WAIT cycle, so that a caller can run the RTL's.
    enabled(cycle) gives PARITY_CONTROL bit 0 in a cycle, by default the
    model's parity_control throughout; a read counts when bit 0 is set in
    the cycle its result is loaded, latency cycles after it.
    Returns (events, failures): events as (cycle, name, pass start) with
    names "run", "pass", "ready", "repeat", "failed", "restart", "idle" and
    "swap", and failures as {result cycle: [failure, ...]}.
    """
    if enabled is None:
        enabled = lambda cycle: commands.parity_control & PARITY_ENABLE
    commands_at = set(command_cycles)
    syncs = set(frame_syncs)
    last = -GUARD_CYCLES if last_swap is None else last_swap
    events = []
    failures = {}
    start = None
    pass_start = None

    for cycle in range(length):
        if cycle in syncs and commands.frame_sync():
            last = cycle
            events.append((cycle, "swap", None))

        # Command
        command = cycle in commands_at
        if command:
            running = commands.state == ENGINE_BUSY
            commands.plan_change(cycle)
            if not running:
                start = cycle + 1
                events.append((cycle, "run", None))
        if commands.state != ENGINE_BUSY or commands.phase is None:
            continue
        if start is None or cycle < start:
            continue

        # A command in the cycle a pass would start delays it by one
        if commands.phase == PHASE_WAIT and cycle >= last + GUARD_CYCLES and not command:
            commands.pass_start()
            start = pass_start = cycle
            events.append((cycle, "pass", pass_start))

        # Reads
        phase = commands.phase
        offset = cycle - start
        for read, address in engine_reads(phase, offset):
            failure = commands.tables.check(address, READER_ENGINE)
            if failure and enabled(cycle + latency):
                commands.engine_failure(read)
                failures.setdefault(cycle + latency, []).append(failure)

        # Phase ends
        if phase == PHASE_IFFT and offset == ifft_cycles - 1:
            commands.ifft_done()
            start = cycle + 1
        elif phase == PHASE_WINDOW and offset == pass_cycles - 1:
            failed = commands.pass_failed or commands.buffer_failed
            commands.pass_end(cycle)
            start = cycle + 1
            if commands.state == ENGINE_READY:
                events.append((cycle, "ready", pass_start))
            elif commands.phase == PHASE_WAIT:
                events.append((cycle, "repeat", pass_start))
            if failed:
                events.append((cycle, "failed", pass_start))
            if failed and commands.phase == PHASE_IFFT:
                events.append((cycle, "restart", pass_start))
            if commands.state == ENGINE_IDLE:
                events.append((cycle, "idle", pass_start))
    return events, failures


def command_completions(events, command_cycles):
    """Cycle of the kernel-ready that completes each command, or None.

    A command is complete when kernel-ready is set by a pass that started
    after it executed.
    """
    ready = [(cycle, start) for cycle, name, start in events if name == "ready"]
    completions = []
    for command in command_cycles:
        done = [cycle for cycle, start in ready if start > command]
        completions.append(done[0] if done else None)
    return completions
