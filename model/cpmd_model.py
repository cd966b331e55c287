# ============================================================================
# cpmd_model.py  -  bit-accurate model of the soft-output detector
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from tables import COEF, WAVE, branch_symbols

WINDOW = 128
HALF   = 64
DELAY  = 262

# Slots whose LLRs can come from anywhere in the next window
LATE_SLOT = 124

# Pairs a branch forms, indexed as branch_symbols() orders the symbols
PAIR_D0 = 0
PAIR_A1 = 1
PAIR_A2 = 2
PAIR_NAMES = ("d0", "a1", "a2")

ACTION_NONE   = 0
ACTION_LOAD   = 1
ACTION_RESET  = 2
ACTION_BIST   = 4
ACTION_BENCH  = 8

# Load whose ring_clk edge comes in the first core cycle after the capture
# edge of its line, so that the sample of that line still meets the old value
LATE_LOAD     = 1 << 12

CONFIG_RESET  = (4 << 4) | 14

ALPHA_FLOOR   = -2048
LLR_MIN       = -32
LLR_MAX       = 31


# ============================================================================
# Integer helpers
# ============================================================================

def wrap16(value):
    return ((value + 0x8000) & 0xFFFF) - 0x8000


def beats(x, y):
    return wrap16(x - y) > 0


def wrap_max(values):
    level = list(values)
    while len(level) > 1:
        level = [level[i + 1] if beats(level[i + 1], level[i]) else level[i]
                 for i in range(0, len(level), 2)]

    # The tree order matters only if the values span half the number circle
    if any(beats(value, level[0]) for value in values):
        raise OverflowError("metrics %r span more than 15 bits" % (values,))
    return level[0]


def clamp(value, low, high):
    return max(low, min(high, value))


def check_width(value, bits):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise OverflowError("%d does not fit %d bits" % (value, bits))
    return value


def field_forget(config):
    return config & 15


def field_llr_scale(config):
    return (config >> 4) & 15


def field_idx_align(config):
    return (config >> 8) & 1


def field_pair_align(config):
    return (config >> 9) & 1


def field_det_reset(config):
    return (config >> 10) & 1


def signed8(value):
    return value - 256 if value & 0x80 else value


# ============================================================================
# Datapath
# ============================================================================

def correlations(hbit, pair):
    (i0, q0), (i1, q1) = pair
    result = []
    for branch in range(64):
        wi0, wq0 = WAVE[hbit, branch, 0]
        wi1, wq1 = WAVE[hbit, branch, 1]
        pi0 = check_width(i0 * wi0 + q0 * wq0, 14)
        pq0 = check_width(q0 * wi0 - i0 * wq0, 14)
        pi1 = check_width(i1 * wi1 + q1 * wq1, 14)
        pq1 = check_width(q1 * wi1 - i1 * wq1, 14)
        corr_i = check_width(((pi0 >> 4) + (pi1 >> 4)) >> 1, 10)
        corr_q = check_width(((pq0 >> 4) + (pq1 >> 4)) >> 1, 10)
        result.append((corr_i, corr_q))
    return result


def rotate(forget, hbit, a2, ref_i, ref_q):
    coef_i, coef_q = COEF[forget, hbit, a2]
    rot_i = check_width((coef_i * ref_i - coef_q * ref_q) >> 7, 15)
    rot_q = check_width((coef_i * ref_q + coef_q * ref_i) >> 7, 15)
    return rot_i, rot_q


def branch_metric(corr, rotated):
    return check_width((corr[0] * rotated[0] + corr[1] * rotated[1]) >> 11, 13)


# ============================================================================
# Forward pass
# ============================================================================

class ForwardPass:

    def __init__(self):
        self.metric = [0] * 16
        self.ref_i  = [0] * 16
        self.ref_q  = [0] * 16

    def state_words(self):
        top = wrap_max(self.metric)
        words = []
        for sigma in range(16):
            alpha = max(wrap16(self.metric[sigma] - top), ALPHA_FLOOR)
            words.append((self.ref_i[sigma] >> 4, self.ref_q[sigma] >> 4, alpha))
        return words

    def step(self, pair, hbit, forget):
        words = self.state_words()
        corr = correlations(hbit, pair)
        rotated = [rotate(forget, hbit, sigma & 3, self.ref_i[sigma], self.ref_q[sigma])
                   for sigma in range(16)]

        metric = [0] * 16
        ref_i  = [0] * 16
        ref_q  = [0] * 16
        for sigma_next in range(16):
            d0 = sigma_next >> 2
            a1 = sigma_next & 3

            candidates = []
            for a2 in range(4):
                sigma = 4 * a1 + a2
                branch = 4 * sigma + d0
                value = wrap16(self.metric[sigma] + branch_metric(corr[branch], rotated[sigma]))
                candidates.append((value, sigma, branch))

            # Select tree, lower a2 kept on a tie
            low  = candidates[1] if beats(candidates[1][0], candidates[0][0]) else candidates[0]
            high = candidates[3] if beats(candidates[3][0], candidates[2][0]) else candidates[2]
            best = high if beats(high[0], low[0]) else low

            value, sigma, branch = best
            metric[sigma_next] = value
            ref_i[sigma_next] = clamp(rotated[sigma][0] + corr[branch][0], -8192, 8191)
            ref_q[sigma_next] = clamp(rotated[sigma][1] + corr[branch][1], -8192, 8191)

        self.metric = metric
        self.ref_i  = ref_i
        self.ref_q  = ref_q
        return words


# ============================================================================
# Backward pass
# ============================================================================

def bit_of_symbol(d0, position):
    if position == 1:
        return d0 >> 1
    return (d0 >> 1) ^ (d0 & 1)


def llr_pair(best, held, llr_scale):
    # Saturated when the clamp changed the shifted difference
    values = []
    for position in (1, 0):
        difference = best[held, position, 0] - best[held, position, 1]
        shifted = difference >> llr_scale
        value = clamp(shifted, LLR_MIN, LLR_MAX)
        values.append((value, difference, int(value != shifted)))
    return (values[0][0], values[1][0], values[0][1], values[1][1],
            (values[0][2] << 1) | values[1][2])


def backward_window(slots):
    # Entries are (pair, hbit, forget, llr_scale, words), None when empty;
    # the result holds the d0, a1 and a2 pairs of every occupied slot
    beta = [0] * 16
    result = {}

    for slot in range(WINDOW - 1, -1, -1):
        entry = slots[slot]
        if entry is None:
            continue
        pair, hbit, forget, llr_scale, words = entry

        corr = correlations(hbit, pair)
        gamma = [0] * 64
        for sigma in range(16):
            ref_i, ref_q, alpha = words[sigma]
            rotated = rotate(forget, hbit, sigma & 3, ref_i << 4, ref_q << 4)
            for d0 in range(4):
                branch = 4 * sigma + d0
                gamma[branch] = branch_metric(corr[branch], rotated)

        # Branch sums from normalized metrics
        top = wrap_max(beta)
        normalized = [max(wrap16(value - top), ALPHA_FLOOR) for value in beta]
        best = {}
        for sigma in range(16):
            alpha = words[sigma][2]
            for d0 in range(4):
                branch = 4 * sigma + d0
                sigma_next = 4 * d0 + (sigma >> 2)
                total = check_width(alpha + gamma[branch] + normalized[sigma_next], 15)
                for held, symbol in enumerate(branch_symbols(branch)):
                    for position in (1, 0):
                        key = (held, position, bit_of_symbol(symbol, position))
                        if key not in best or total > best[key]:
                            best[key] = total

        result[slot] = tuple(llr_pair(best, held, llr_scale) for held in (PAIR_D0, PAIR_A1, PAIR_A2))

        # Recursion on raw metrics
        beta_next = [0] * 16
        for sigma in range(16):
            a1 = sigma >> 2
            beta_next[sigma] = wrap_max([wrap16(gamma[4 * sigma + d0] + beta[4 * d0 + a1])
                                         for d0 in range(4)])
        beta = beta_next

    return result


# ============================================================================
# Symbol LLRs
# ============================================================================

def reaches(branch, symbol):
    window = symbol // WINDOW
    if branch // WINDOW == window:
        return True
    return branch // WINDOW == window + 1 and symbol % WINDOW >= LATE_SLOT


def select_pairs(occupied, rule=reaches):
    # Slots count from the restart; the result maps every occupied slot to
    # the pair it receives, as (PAIR_*, slot of the branch that forms it)
    ordered = sorted(occupied)
    choice = {}
    for index, slot in enumerate(ordered):
        later = ordered[index + 1:index + 3]
        candidates = []
        if len(later) == 2:
            candidates.append((PAIR_A2, later[1]))
        if later:
            candidates.append((PAIR_A1, later[0]))
        candidates.append((PAIR_D0, slot))
        choice[slot] = next(candidate for candidate in candidates if rule(candidate[1], slot))
    return choice


# ============================================================================
# Detector run between two restarts
# ============================================================================

def branch_pairs(pairs, slot_count, half_config, llr_scale_at):
    # Slots count from the restart, and every occupied slot gets its three pairs
    forward = ForwardPass()
    phase = 0
    stored = {}

    for slot in range(slot_count):
        window, position = divmod(slot, WINDOW)
        forget, idx_align = half_config(window, position // HALF)
        hbit = phase ^ idx_align
        if slot in pairs:
            words = forward.step(pairs[slot], hbit, forget)
            stored[slot] = (pairs[slot], hbit, forget, words)
            phase ^= 1

    branches = {}
    for window in range((slot_count + WINDOW - 1) // WINDOW):
        entries = []
        for position in range(WINDOW):
            slot = window * WINDOW + position
            if slot in stored:
                pair, hbit, forget, words = stored[slot]
                entries.append((pair, hbit, forget, llr_scale_at(slot), words))
            else:
                entries.append(None)
        for position, value in backward_window(entries).items():
            branches[window * WINDOW + position] = value
    return branches


def detect(pairs, slot_count, half_config, llr_scale_at):
    # The result holds (msb, lsb, L1, L0, saturated, PAIR_*, branch slot) by slot
    branches = branch_pairs(pairs, slot_count, half_config, llr_scale_at)
    llrs = {}
    for slot, (held, branch) in select_pairs(branches).items():
        llrs[slot] = branches[branch][held] + (held, branch)
    return llrs


# ============================================================================
# Case files
# ============================================================================

class Segment:

    def __init__(self, epoch_line, restart, history):
        self.epoch_line = epoch_line
        self.restart    = restart
        self.history    = history
        self.end        = None
        self.pairs      = {}

    def config_before(self, period):
        value = CONFIG_RESET
        for load_period, config in self.history:
            if load_period < period:
                value = config
        return value

    def outputs(self, line_count):
        if not self.pairs:
            return []
        last_slot = max(self.pairs) + 1

        def half_config(window, half):
            config = self.config_before(self.restart + window * WINDOW + half * HALF)
            return field_forget(config), field_idx_align(config)

        def llr_scale_at(slot):
            window, position = divmod(slot, WINDOW)
            take = self.restart + (window + 1) * WINDOW + (WINDOW - 1 - position)
            return field_llr_scale(self.config_before(take))

        llrs = detect(self.pairs, last_slot, half_config, llr_scale_at)

        result = []
        for slot in sorted(llrs):
            period = self.restart + slot + DELAY
            line = self.epoch_line + 2 * period
            if self.end is not None and period >= self.end:
                continue
            if line + 1 >= line_count:
                continue
            msb, lsb, _, _, saturated, held, branch = llrs[slot]
            result.append((line, msb, lsb, saturated, held, slot, branch))
        return result


def run_case(stimulus, control):
    line_count = len(stimulus)
    segments = []

    epoch_line   = 0
    history      = []
    applied      = CONFIG_RESET
    bist_hold    = False
    lone         = None
    drop_pending = False
    segment      = Segment(epoch_line, 0, history)

    def pair_sample(line, cycle, running, segment):
        nonlocal lone, drop_pending
        word = stimulus[line]
        if not running or not word >> 16:
            return
        sample = (signed8((word >> 8) & 0xFF), signed8(word & 0xFF))
        if drop_pending:
            drop_pending = False
        elif lone is None:
            lone = sample
        else:
            slot = cycle // 2 + 1 - segment.restart
            segment.pairs[slot] = (lone, sample)
            lone = None

    for line in range(line_count):
        cycle = line - epoch_line
        action = control[line] >> 28
        value = control[line] & 0x7FF
        late = action == ACTION_LOAD and bool(control[line] & LATE_LOAD)

        # rst_n pulse
        if action == ACTION_RESET:
            if segment is not None:
                segment.end = cycle // 2
                segments.append(segment)
            epoch_line   = line + 1
            history      = []
            applied      = CONFIG_RESET
            bist_hold    = False
            lone         = None
            drop_pending = False
            segment      = Segment(epoch_line, 0, history)
            continue

        running = not field_det_reset(applied) and not bist_hold

        # A late load leaves the sample of its own line to the old value
        if late:
            pair_sample(line, cycle, running, segment)

        # Ring load
        if action == ACTION_LOAD:
            if cycle % 2:
                raise ValueError("line %d: load on an odd line of the epoch" % line)
            period = cycle // 2
            history.append((period, value))
            if field_det_reset(value):
                bist_hold = False
            now_running = not field_det_reset(value) and not bist_hold

            if running and not now_running:
                segment.end = period
                segments.append(segment)
                segment = None
                lone = None
                drop_pending = False
            if not running and now_running:
                segment = Segment(epoch_line, period + 1, history)

            # No drop for a pair_align change in reset or at its edges
            if running and now_running and field_pair_align(value) != field_pair_align(applied):
                if lone is not None:
                    lone = None
                else:
                    drop_pending = True
            applied = value
            running = now_running

        # BIST start
        elif action == ACTION_BIST:
            if running:
                segment.end = cycle // 2
                segments.append(segment)
                segment = None
            bist_hold = True
            running = False
            lone = None
            drop_pending = False

        elif action != ACTION_NONE and action < ACTION_BENCH:
            raise ValueError("line %d: unknown action %d" % (line, action))

        # Sample pairing
        if not late:
            pair_sample(line, cycle, running, segment)

    if segment is not None:
        segments.append(segment)

    expected = []
    for segment in segments:
        expected += segment.outputs(line_count)
    return sorted(expected)


def read_hex(path):
    values = []
    with open(path) as handle:
        for text in handle:
            text = text.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def write_expect(path, expected, header):
    with open(path, "w") as handle:
        handle.write("// %s\n" % header)
        for line, msb, lsb in (entry[:3] for entry in expected):
            handle.write("%06x%03x\n" % (line, ((msb & 63) << 6) | (lsb & 63)))


# Saturation flags of the expected pairs, in the order of expect.hex, with
# bit 1 for the MSB LLR and bit 0 for the LSB LLR
def write_saturated(path, expected, header):
    with open(path, "w") as handle:
        handle.write("// %s\n" % header)
        for entry in expected:
            handle.write("%x\n" % entry[3])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", help="folder holding stim.hex and ctrl.hex")
    arguments = parser.parse_args()

    stimulus = read_hex(os.path.join(arguments.case, "stim.hex"))
    control = read_hex(os.path.join(arguments.case, "ctrl.hex"))
    if len(stimulus) != len(control):
        raise ValueError("stim.hex and ctrl.hex differ in length")

    expected = run_case(stimulus, control)
    write_expect(os.path.join(arguments.case, "expect.hex"), expected,
                 "expected LLR pairs, written by model/cpmd_model.py")
    write_saturated(os.path.join(arguments.case, "saturated.hex"), expected,
                    "saturation flags of the expected pairs, written by model/cpmd_model.py")
    print("%s: %d lines, %d LLR pairs" % (arguments.case, len(stimulus), len(expected)))


if __name__ == "__main__":
    main()
