import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fbank import FilterBank  # noqa: E402
from nlms import Nlms  # noqa: E402
from xform import taps as xform_taps  # noqa: E402

ID_VALUE = 0x414E4301
CTRL_RESET = 0x00000802
CTRL_MASK = 0x00000F03
IRQ_MASK = 0x7
SPATH_BASE = 0x1000
SPATH_WORDS = 256

OKAY = 0
SLVERR = 2
DECERR = 3

LANES = 8
BURST_CYCLES = 1024 // LANES
CH3_SPACING = 160
LATENCY_MAX = -(-1024 // LANES) + 12

IRQ_SWAP = 1
IRQ_OVERRUN = 2
IRQ_DROP = 4


class ModelError(Exception):
    pass


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def rnd(value, shift):
    return value if shift == 0 else (value + (1 << (shift - 1))) >> shift


def stored(x24):
    return sat(rnd(x24, 8), 16)


def s24(value):
    value &= 0xFFFFFF
    return value - 0x1000000 if value & 0x800000 else value


def merge(old, data, strb):
    out = old
    for byte in range(4):
        if strb >> byte & 1:
            mask = 0xFF << (8 * byte)
            out = (out & ~mask) | (data & mask)
    return out & 0xFFFFFFFF


def fir_output(history, taps):
    """Speaker samples for the newest entry of history."""
    n = len(history) - 1
    out = []
    for s in range(2):
        total = 0
        for r in range(4):
            base = 128 * (2 * r + s)
            lane = 0
            for k in range(min(128, n + 1)):
                w = taps[base + k]
                if w:
                    lane += w * history[n - k][r]
            total += lane
        out.append(sat(rnd(total, 7), 24))
    return out


class Anc:
    def __init__(self, strict=True):
        self.strict = strict
        self.outputs = []
        self.burst_muted = []
        self.events = []
        self.idle = None
        self.irq_unknown = 0
        self.irq_status = 0
        self.cfg_state = "reset"
        self.drop_count = 0
        self.overrun_count = 0
        self.swap_count = 0
        self.fir_reset(True)
        self.core_reset(True)

    # fir domain

    def fir_reset(self, asserted):
        if asserted:
            if self.cfg_state != "reset":
                self.irq_status |= self._nonzero_counters()
            self.fir_state = "reset"
            self.frame = "start"
            self.frame_next = 0
            self.frame_words = []
            self.frame_core = False
            self.history = []
            self.active = [0] * 1024
            self.bank = 0
            self.idle = None
            self.inflight = []
            self.drop_count = 0
            self.overrun_count = 0
            self.swap_count = 0
            self.complete_periods = 0
            self.check_pending = False
            self.last_burst = None
            self.last_mute = False
            self.core_in_block = False
        else:
            if self.fir_state != "reset":
                raise ModelError("fir reset released while not asserted")
            self.fir_state = "clearing"

    def fir_cleared(self):
        if self.fir_state != "clearing":
            raise ModelError("fir clear finished outside a clear")
        self.fir_state = "run"

    def _nonzero_counters(self):
        bits = 0
        if self.drop_count:
            bits |= IRQ_DROP
        if self.overrun_count:
            bits |= IRQ_OVERRUN
        if self.swap_count:
            bits |= IRQ_SWAP
        return bits

    def _count(self, name, bit):
        setattr(self, name, (getattr(self, name) + 1) & 0xFFFF)
        if self.cfg_state != "reset":
            self.irq_status |= bit

    def _drop(self):
        self._count("drop_count", IRQ_DROP)

    def _check(self):
        opening = self.complete_periods // 16
        parity = opening % 2
        idle = self.idle
        if idle is not None and idle["complete"] and idle["tag"] == parity:
            self.active = idle["taps"]
            self.bank ^= 1
            self._count("swap_count", IRQ_SWAP)
            self.events.append(("swap", opening))
            self.idle = None
        else:
            if opening >= 2:
                self._count("overrun_count", IRQ_OVERRUN)
                self.events.append(("overrun", opening))
            # a late set of this parity is abandoned; one of the other parity waits for its check
            if idle is not None and idle["tag"] == parity:
                self.events.append(("abandon", opening, idle["tag"]))
                self.idle = None

    def word(self, ch, data, t):
        """One sample word accepted at nominal clk_fir cycle t.

        Returns "ignored", "taken" or "burst"."""
        if self.fir_state != "run":
            return "ignored"
        x = stored(s24(data))
        if ch == 0:
            if self.frame == "open":
                self._drop()
                self.events.append(("cut", t))
            self.frame = "open"
            self.frame_next = 1
            self.frame_words = [x]
            self.frame_mute = self.mute
            self.frame_core = self.core_state == "run"
            return "taken"
        if self.frame == "start":
            return "ignored"
        if self.frame == "done":
            raise ModelError("word on channel %d after a complete period is not specified" % ch)
        if self.frame == "bad":
            return "ignored"
        if ch != self.frame_next:
            self.frame = "bad"
            self._drop()
            self.events.append(("bad", t, ch))
            return "taken"
        result = "taken"
        if ch == 3:
            if self.last_burst is not None and t - self.last_burst < CH3_SPACING:
                if self.last_mute:
                    raise ModelError("channel 3 within %d cycles of a muted period" % CH3_SPACING)
                if t - self.last_burst >= BURST_CYCLES:
                    raise ModelError("channel 3 %d cycles after the last burst is not specified" % (t - self.last_burst))
                self.frame = "bad"
                self._drop()
                self.events.append(("early", t))
                return "taken"
            result = "burst"
            self._burst(self.frame_words + [x], t)
        self.frame_words.append(x)
        self.frame_next = ch + 1
        if ch == 7:
            self.frame = "done"
            self._complete()
        return result

    def _burst(self, refs, t):
        if self.check_pending:
            self.check_pending = False
            self._check()
        self.history.append(tuple(refs[:4]))
        self.last_burst = t
        self.last_mute = self.frame_mute
        self.burst_muted.append(self.frame_mute)
        if self.frame_mute:
            pair = [0, 0]
        else:
            pair = fir_output(self.history, self.active)
        index = len(self.outputs) // 2
        self.outputs.append((index, 0, pair[0]))
        self.outputs.append((index, 1, pair[1]))

    def _complete(self):
        if self.core_state == "reset":
            self._drop()
            self.events.append(("no room", self.frame_words[0]))
            return
        index = self.complete_periods
        self.complete_periods += 1
        if self.complete_periods % 16 == 0:
            self.check_pending = True
        if self.frame_core and self.core_state == "run":
            self._core_period(self.frame_words, index % 16 == 0, (index // 16) % 2)

    # core domain

    def core_reset(self, asserted):
        if asserted:
            self.core_state = "reset"
            self.cfg_state = "reset"
            self.fbank = FilterBank()
            self.nlms = Nlms()
            self.core_in_block = False
            self.core_count = 0
            self.core_parity = 0
            self.inflight = []
            if self.idle is not None and not self.idle["complete"]:
                self.idle = None
            self.ctrl = CTRL_RESET
            self.irq_enable = 0
            self.irq_status = 0
            self.spath = [0] * SPATH_WORDS
            self.frame_core = False
            self.blocks_done = 0
        else:
            if self.core_state != "reset":
                raise ModelError("core reset released while not asserted")
            self.core_state = "clearing"
            self.cfg_state = "clearing"

    def core_cleared(self):
        if self.core_state != "clearing":
            raise ModelError("core clear finished outside a clear")
        self.core_state = "run"
        self.cfg_state = "run"

    @property
    def mute(self):
        return bool(self.ctrl & 2)

    @property
    def adapt(self):
        return bool(self.ctrl & 1)

    @property
    def mu(self):
        return (self.ctrl >> 8) & 0xF

    def _core_period(self, words, start, parity):
        if start:
            if self.core_in_block:
                self.events.append(("partial", self.core_count))
            self.core_in_block = True
            self.core_count = 0
            self.core_parity = parity
        self.fbank.push_period(list(words))
        if not self.core_in_block:
            return
        self.core_count += 1
        if self.core_count < 16:
            return
        self.core_in_block = False
        sub = self.fbank.compute()
        self.nlms.block(sub, list(self.spath), self.adapt, self.mu)
        taps = xform_taps(list(self.nlms.wre), list(self.nlms.wim))
        if len(taps) != 1024:
            raise ModelError("transform gave %d taps" % len(taps))
        self.blocks_done += 1
        self.inflight.append({"tag": self.core_parity, "taps": list(taps)})
        if self.strict and len(self.inflight) > 1:
            raise ModelError("the core is more than one set behind")

    def settle(self):
        """All that the core and tapload can finish has finished."""
        while self.idle is None and self.inflight:
            entry = self.inflight.pop(0)
            # a set that completes while a block of its parity is received after its check is
            # two blocks late, since its own check has passed
            receiving = (self.complete_periods // 16) % 2
            if entry["tag"] == receiving and not self.check_pending:
                self.events.append(("late", self.complete_periods // 16, entry["tag"]))
                continue
            self.idle = {"tag": entry["tag"], "taps": entry["taps"], "complete": True}

    def period_open(self):
        return self.frame == "open"

    # registers

    def status(self):
        value = 0
        if self.core_state == "run":
            value |= 1
        if self.fir_state == "run":
            value |= 2
        value |= self.bank << 2
        return value

    def irq(self):
        return bool(self.irq_status & self.irq_enable)

    def axi_write(self, addr, data, strb=0xF):
        if self.cfg_state != "run":
            raise ModelError("register write while the cfg domain is not ready")
        addr &= 0xFFFC
        if SPATH_BASE <= addr < SPATH_BASE + 4 * SPATH_WORDS and addr % 4 == 0:
            if self.adapt:
                return SLVERR
            index = (addr - SPATH_BASE) // 4
            self.spath[index] = merge(self.spath[index], data, strb)
            return OKAY
        if addr == 0x0004:
            self.ctrl = merge(self.ctrl, data, strb) & CTRL_MASK
            return OKAY
        if addr == 0x000C:
            if strb & 1:
                self.irq_status &= ~(data & IRQ_MASK)
                self.irq_unknown &= ~(data & IRQ_MASK)
            return OKAY
        if addr == 0x0010:
            self.irq_enable = merge(self.irq_enable, data, strb) & IRQ_MASK
            return OKAY
        if addr in (0x0000, 0x0008, 0x0014, 0x0018, 0x001C, 0x0020):
            return OKAY
        return DECERR

    def axi_read(self, addr):
        """Returns (value, mask of the bits that are known, response)."""
        if self.cfg_state != "run":
            raise ModelError("register read while the cfg domain is not ready")
        addr &= 0xFFFC
        if SPATH_BASE <= addr < SPATH_BASE + 4 * SPATH_WORDS and addr % 4 == 0:
            return self.spath[(addr - SPATH_BASE) // 4], 0xFFFFFFFF, OKAY
        table = {
            0x0000: ID_VALUE,
            0x0004: self.ctrl,
            0x0008: self.status(),
            0x000C: self.irq_status,
            0x0010: self.irq_enable,
            0x0014: self.drop_count,
            0x0018: self.overrun_count,
            0x001C: self.swap_count,
        }
        if addr == 0x0020:
            return 0, 0xFFFFFFFF if self.blocks_done == 0 else 0, OKAY
        if addr in table:
            mask = 0xFFFFFFFF
            if addr == 0x000C:
                mask &= ~self.irq_unknown
            return table[addr], mask, OKAY
        return 0, 0xFFFFFFFF, DECERR


def self_test():
    assert rnd(5, 1) == 3 and rnd(-5, 1) == -2 and rnd(7, 0) == 7
    assert stored(0x7FFFFF) == 32767 and stored(-0x800000) == -32768
    assert stored(0x000080) == 1 and stored(0x00007F) == 0 and stored(-0x80) == 0
    taps = [0] * 1024
    taps[1] = 16384
    taps[128 * 7] = -32768
    history = [(1000, 0, 0, 0), (0, 0, 0, 500)]
    assert fir_output(history, taps) == [128000, rnd(-32768 * 500, 7)]
    history = [(32767, 32767, 32767, 32767)] * 128
    full = [32767] * 1024
    assert fir_output(history, full) == [(1 << 23) - 1, (1 << 23) - 1]
    assert merge(0x11223344, 0xAABBCCDD, 0b0101) == 0x11BB33DD
    model = Anc()
    model.fir_reset(False)
    model.fir_cleared()
    model.core_reset(False)
    model.core_cleared()
    assert model.axi_read(0x0004)[0] == CTRL_RESET
    assert model.axi_write(0x0004, 0xFFFFFFFF, 0x1) == OKAY
    assert model.axi_read(0x0004)[0] == 0x803
    assert model.axi_write(0x1000, 1) == SLVERR
    assert model.axi_write(0x0024, 1) == DECERR
    assert model.word(3, 0, 0) == "ignored"
    t = 1000
    for ch in range(8):
        model.word(ch, 0x100 * (ch + 1), t)
        t += 1
    assert model.outputs == [(0, 0, 0), (0, 1, 0)]
    assert model.complete_periods == 1
    model.word(0, 0, t + 200)
    model.word(2, 0, t + 201)
    assert model.drop_count == 1
    print("model self-test passed")


if __name__ == "__main__":
    self_test()
