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
                gain_accesses=None, saturations=None, differences=None):
    """Output pairs, counters and the peak log for one stream.

    pairs          list of (in_valid, in_data)
    swaps          list of (pair, kernel words), kernel in service from pair on
    gain_accesses  dict pair -> (index, word or None), ring access in that
                   pair's lookup cycle (None reads)
    saturations    list that takes each pair's saturation_mask(), zero for a
                   pair with in_valid low
    differences    list that takes each pair's four exact differences, of
                   pairs with in_valid low as well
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

SPECTRUM_BASE = 0x1000
TWIDDLE_BASE = 0x1400


class EngineCommands:
    """Answers and STATUS of ring commands, one command at a time in order.

    BUSY stands for IFFT, WAIT and WINDOW. A plan-change command makes the
    engine busy before the next command executes, whatever state it finds,
    and only run_complete() (kernel-ready) ends a run.

    fault "open_port" lets the first table access behind a plan-change
    command through, as if busy rose after it.
    """

    def __init__(self, spectrum_words, twiddle_words, fault=None):
        self.spectrum = list(spectrum_words)
        self.twiddles = list(twiddle_words)
        self.state = ENGINE_IDLE
        self.kernel_valid = False
        self.swaps = 0
        self.refused = False
        self.fault = fault
        self.port_open_once = False

    def plan_change(self):
        self.state = ENGINE_BUSY
        self.port_open_once = self.fault == "open_port"

    def run_complete(self):
        if self.state == ENGINE_BUSY:
            self.state = ENGINE_READY

    def frame_sync(self):
        if self.state == ENGINE_READY:
            self.state = ENGINE_IDLE
            self.kernel_valid = True
            self.swaps = (self.swaps + 1) % 256

    def status(self):
        return ((self.swaps << 8) | (int(self.refused) << 3)
                | (int(self.state == ENGINE_BUSY) << 2)
                | (int(self.state == ENGINE_READY) << 1) | int(self.kernel_valid))

    def write_status(self, data):
        if data & 0x8:
            self.refused = False

    def table_access(self, write, address, data=0):
        """(opcode, answer data) of a spectrum or twiddle access."""
        if address >> 10 == SPECTRUM_BASE >> 10:
            words, index = self.spectrum, address - SPECTRUM_BASE
        elif address >> 8 == TWIDDLE_BASE >> 8:
            words, index = self.twiddles, address - TWIDDLE_BASE
        else:
            raise ValueError("0x%04X is not a spectrum or twiddle address" % address)
        open_once, self.port_open_once = self.port_open_once, False
        if self.state == ENGINE_BUSY and not open_once:
            self.refused = True
            return OPCODE_REFUSED, 0
        if write:
            words[index] = data & 0xFFFFFFFF
            return OPCODE_ACK, 0
        return OPCODE_READ_DATA, words[index]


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
