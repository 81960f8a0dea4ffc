# Near-tie receive frames

import copy
import math
import random

import coding
import dsp
from mdm_model import FrameSync

# In each block, a near tie at an odd position shares its codeword with a
# one-bit error at the even position beside it, and one of the two is a data
# bit. Either way the tie falls, the decoded nibble shows it: the codeword is
# corrected, or it holds two errors and is passed through with a wrong data bit.
PAIRS = [(1, 4), (3, 6), (5, 0), (7, 2)]


def flip_gray_bit(symbol, bit, sf):
    v = coding.binary_to_gray(symbol) ^ (1 << bit)
    return coding.gray_to_binary(v) & ((1 << sf) - 1)


def tie_symbols(words, sf):
    """Data symbols sent on chain 0 and chain 1, and the data indices of the near ties.

    Chain 1 sends the competing symbol at each near tie. The length byte and
    the padding keep their codewords clean, so the frame length never changes.
    """
    data = coding.data_symbols(coding.control_frame_bytes(words), sf)
    nibbles = 6 + 8 * len(words)
    chain0 = list(data)
    chain1 = list(data)
    tie_list = []
    for block in range(len(data) // 8):
        codewords = [m for m in range(sf) if 2 <= block * sf + m < nibbles]
        for (tie, partner), codeword in zip(PAIRS, codewords):
            error = 8 * block + partner
            chain0[error] = flip_gray_bit(data[error], (codeword - partner) % sf, sf)
            chain1[error] = chain0[error]
            chain1[8 * block + tie] = flip_gray_bit(data[8 * block + tie], (codeword - tie) % sf, sf)
            tie_list.append(8 * block + tie)
    return chain0, chain1, sorted(tie_list)


class Antenna:
    """ADC samples of one chain with an amplitude per air symbol, a carrier phase, a delay and noise."""

    def __init__(self, symbols, sf, start, amplitudes, delay, carrier, noise, seed, tail_symbols=1):
        phase = dsp.chirp_unwrapped_phase(symbols, sf)
        per_symbol = 16 << sf
        rng = random.Random(seed)
        total = start + len(phase) - 1 + per_symbol * tail_symbols
        self.amplitudes = list(amplitudes)
        self.unit = []
        self.noise = []
        self.symbol = []
        for n in range(total):
            t = n - start - delay
            unit_i = unit_q = 0.0
            symbol = -1
            if 0 <= t < len(phase) - 1:
                base = int(math.floor(t))
                p = phase[base] + (phase[base + 1] - phase[base]) * (t - base) + carrier
                unit_i = math.cos(2 * math.pi * p)
                unit_q = math.sin(2 * math.pi * p)
                symbol = base // per_symbol
            self.unit.append((unit_i, unit_q))
            self.noise.append((rng.gauss(0.0, noise), rng.gauss(0.0, noise)))
            self.symbol.append(symbol)

    def sample(self, n):
        amplitude = self.amplitudes[self.symbol[n]] if self.symbol[n] >= 0 else 0.0
        unit_i, unit_q = self.unit[n]
        noise_i, noise_q = self.noise[n]
        return (max(-512, min(511, round(amplitude * unit_i + noise_i))),
                max(-512, min(511, round(amplitude * unit_q + noise_q))))

    def samples(self):
        return [self.sample(n) for n in range(len(self.unit))]

    def span(self, symbol):
        return [n for n, s in enumerate(self.symbol) if s == symbol]


def antennas(part, sync_a=0x08, sync_b=0x10):
    """Both chains of a near-tie part, with the tuned chain 1 amplitudes applied."""
    sf = part["sf"]
    chain0, chain1, tie_list = tie_symbols(part["words"], sf)
    head = part["preamble"] + 2
    air = [coding.air_symbols(chain, sync_a, sync_b, part["preamble"]) for chain in (chain0, chain1)]
    levels = [[part["level"]] * len(air[0]), [part["level"]] * len(air[1])]
    for k, tie in enumerate(tie_list):
        levels[0][head + tie] = part["tie_levels"][k % len(part["tie_levels"])]
        levels[1][head + tie] = part["amplitudes"][k] if part.get("amplitudes") else levels[0][head + tie]
    carriers = (0.0, part["carrier"])
    return [Antenna(air[c], sf, part["start"], levels[c], part["delays"][c], carriers[c], part["noise"],
                    part["seeds"][c]) for c in range(2)], air, tie_list


class Receiver:
    """The model's receive loop one window at a time, with the sums of every window."""

    def __init__(self, x0, x1, sf, sync_a=0x08, sync_b=0x10):
        self.sf = sf
        self.chains = [dsp.Dechirp(x0, sf), dsp.Dechirp(x1, sf)]
        self.sync = FrameSync(sf, sync_a, sync_b)
        self.steps = [[0, 0], [0, 0]]
        self.window = 0
        self.decoder = None
        self.data_index = None
        self.frames = 0

    def snapshot(self):
        return copy.deepcopy((self.sync, self.steps, self.window, self.decoder, self.data_index, self.frames,
                              [(chain.m, chain.mu) for chain in self.chains]))

    def restore(self, snapshot, x0, x1):
        (self.sync, self.steps, self.window, self.decoder, self.data_index, self.frames,
         positions) = copy.deepcopy(snapshot)
        self.chains = [dsp.Dechirp(x0, self.sf), dsp.Dechirp(x1, self.sf)]
        for chain, (m, mu) in zip(self.chains, positions):
            chain.m = m
            chain.mu = mu

    def step(self):
        """Process one window; return (frame, data index or None, sums, sync offset), or None at the end."""
        hold = not self.sync.locked()
        for c, chain in enumerate(self.chains):
            chain.boundary(self.steps[0][c], hold)
        buffers = [chain.window() for chain in self.chains]
        if buffers[0] is None or buffers[1] is None:
            return None
        bins = [dsp.fft_in_place(buffer, self.sf) for buffer in buffers]
        peak, errors, mag0, mag1 = dsp.detect(bins[0], bins[1], self.sf)
        event, slip = self.sync.decision(peak)
        if event == "lock":
            for chain in self.chains:
                chain.drop(slip)
        step = [0, 0]
        if self.sync.locked() and event not in ("lock", "discarded"):
            step = list(errors)
        self.steps = [self.steps[1], step]
        result = (self.frames, None, [a + b for a, b in zip(mag0, mag1)], self.sync.offset)
        if event == "start":
            self.decoder = coding.ControlDecoder(self.sf)
            self.data_index = 0
        elif event == "data":
            result = (self.frames, self.data_index, result[2], result[3])
            self.data_index += 1
            if self.decoder.symbol(self.sync.data(peak)):
                self.decoder = None
                self.sync.to_search()
                self.frames += 1
        self.window += 1
        return result


def decimate(samples):
    filters = [dsp.Cic(), dsp.Cic()]
    out = []
    for i, q in samples:
        out_i = filters[0].step(i)
        out_q = filters[1].step(q)
        if out_i is not None:
            out.append((out_i, out_q))
    return out


def margins(x0, x1, sf, frame, part, sync_a=0x08, sync_b=0x10):
    """Sum at the chain 0 bin less the sum at the chain 1 bin, and the peak sum, of each near tie."""
    chain0, chain1, tie_list = tie_symbols(part["words"], sf)
    size = 1 << sf
    receiver = Receiver(x0, x1, sf, sync_a, sync_b)
    found = {}
    while len(found) < len(tie_list):
        result = receiver.step()
        if result is None:
            break
        index, data, sums, offset = result
        if index == frame and data in tie_list:
            found[data] = (sums[(chain0[data] + offset) % size] - sums[(chain1[data] + offset) % size], max(sums))
    return [found.get(tie) for tie in tie_list]


def tune(prefix0, prefix1, frame, part, sync_a=0x08, sync_b=0x10, log=print):
    """Chain 1 amplitude of each near tie that brings its two sums closest.

    prefix0 and prefix1 are the samples of the stream before this part, and
    frame is the number of frames the stream holds before it. The ties are
    tuned in order, each one after the windows before it are fixed.
    """
    sf = part["sf"]
    part = dict(part, amplitudes=None)
    chains, _, tie_list = antennas(part, sync_a, sync_b)
    head = part["preamble"] + 2
    size = 1 << sf
    chain0, chain1, _ = tie_symbols(part["words"], sf)
    tail = [(0, 0)] * (3 * (16 << sf))
    adc1 = prefix1 + chains[1].samples() + tail
    x0 = decimate(prefix0 + chains[0].samples() + tail)
    x1 = decimate(adc1)
    base = len(prefix1)
    amplitudes = []
    for tie in tie_list:
        # run to the tie and keep the state before the window ahead of it
        receiver = Receiver(x0, x1, sf, sync_a, sync_b)
        history = []
        while True:
            snapshot = receiver.snapshot()
            result = receiver.step()
            if result is None:
                raise RuntimeError(f"near tie {tie}: the frame is not received")
            history.append(snapshot)
            if result[0] == frame and result[1] == tie:
                break
        start_state = history[-2]
        offset = result[3]
        bin_a = (chain0[tie] + offset) % size
        bin_b = (chain1[tie] + offset) % size
        symbol = head + tie
        span = chains[1].span(symbol)
        first = base + span[0]
        low = (first // 8) * 8 - 256
        high = base + span[-1] + 72

        def evaluate(amplitude):
            chains[1].amplitudes[symbol] = amplitude
            adc = adc1[:first] + [chains[1].sample(n) for n in span] + adc1[first + len(span):]
            # the decimator output depends on its last 29 inputs, so 8 outputs warm it up
            fresh = decimate(adc[low:high])[8:]
            at = low // 8 + 8
            trial = x1[:at] + fresh + x1[at + len(fresh):]
            receiver.restore(start_state, x0, trial)
            receiver.step()
            sums = receiver.step()[2]
            return sums[bin_a] - sums[bin_b], adc, trial

        # bisect for the step where the chain 1 bin overtakes the chain 0 bin
        level = chains[0].amplitudes[symbol]
        low_amp, high_amp = 0.7 * level, 1.4 * level
        low_margin = evaluate(low_amp)[0]
        high_margin = evaluate(high_amp)[0]
        if not low_margin > 0 > high_margin:
            raise RuntimeError(f"near tie {tie}: no crossing between {low_amp:.1f} and {high_amp:.1f}")
        for _ in range(45):
            middle = (low_amp + high_amp) / 2
            margin = evaluate(middle)[0]
            if margin > 0:
                low_amp, low_margin = middle, margin
            else:
                high_amp, high_margin = middle, margin

        # take the middle of the smaller side's plateau, away from any rounding edge
        edge, margin, away = (low_amp, low_margin, -1.0) if abs(low_margin) <= abs(high_margin) else \
            (high_amp, high_margin, 1.0)
        reach = 1e-9
        while reach < 1.0 and evaluate(edge + away * reach * 2)[0] == margin:
            reach *= 2
        inside, outside = reach, reach * 2
        for _ in range(30):
            middle = (inside + outside) / 2
            if evaluate(edge + away * middle)[0] == margin:
                inside = middle
            else:
                outside = middle
        amplitude = round(edge + away * inside / 2, 9)
        margin, adc1, x1 = evaluate(amplitude)
        amplitudes.append(amplitude)
        log(f"near tie {tie:2d}: bins {bin_a:2d} and {bin_b:2d}, chain 1 amplitude {amplitude:.9f}, margin {margin}")
    return amplitudes
