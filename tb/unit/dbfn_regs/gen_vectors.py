#!/usr/bin/env python3
"""Operations and expected results for the dbfn_regs testbench (SPI slave and register file)."""

import argparse

MASK32 = 0xFFFF_FFFF

ID, BUILD, SOFT_RESET, STATUS, IRQ_STATUS, IRQ_ENABLE = 0x00, 0x01, 0x02, 0x03, 0x04, 0x05
BRIDGE_STATUS, BRIDGE_LOST = 0x06, 0x09
REFUSED = 0xFFFF_FFFF
WAITING_WRITES = 5
GAIN, RX_READ_POINT, RX_STATUS, LOST_FRAMES, LOST_SLOTS = 0x08, 0x20, 0x22, 0x24, 0x26
COMMIT, ARM, DISARM, CHANGE_STATUS = 0x30, 0x31, 0x32, 0x33
SECONDS, TICKS, PPS_PERIOD, PPS_WINDOW, PPS_RELOCK, PPS_COUNTS = 0x40, 0x41, 0x42, 0x43, 0x44, 0x45
ECC_COUNTS, ECC_LAST, ECC_INJECT = 0x50, 0x51, 0x52


def is_table(address):
    return 0x1000 <= address <= 0x13FF or 0x2000 <= address <= 0x20FF


def dp_writable(address):
    return is_table(address) or address in (COMMIT, ARM, DISARM, SECONDS, ECC_INJECT)


def dp_readable(address):
    return is_table(address) or RX_STATUS <= address <= LOST_SLOTS + 1 \
        or address in (CHANGE_STATUS, SECONDS, TICKS, PPS_COUNTS, ECC_COUNTS, ECC_LAST)


class Registers:
    """Register file as seen over SPI, with the side effects the testbench watches."""

    def __init__(self, samples):
        self.samples = samples
        self.inputs = {"pll_locked": 1, "tx_up": 0, "clk_lost": 0, "rx_lost": 0, "rx_aligned": 0,
                       "rx_alarm": 0, "arrival0": 0, "arrival1": 0, "offset0": 0, "offset1": 0,
                       "first0": 0, "first1": 0, "last0": 0, "last1": 0, "shadow_ready": 1,
                       "change_state": 0, "change_refusal": 0, "active_sched_id": 0,
                       "grid_running": 0, "pps_locked": 0, "seconds": 0, "ticks": 0,
                       "table_silent": 0}
        self.table = {}
        # While the bridge is closed datapath writes wait, up to WAITING_WRITES, and
        # datapath reads are refused
        self.closed = False
        self.waiting = 0
        self.events = []
        self.control_reset()
        self.datapath_reset()

    def control_reset(self):
        self.gain, self.delay, self.read_point = 16, [0] * 16, [2, 2]
        self.deskew_control = 0x003
        self.period, self.window, self.relock = 100_000_000, 2000, 3
        self.transfer_reset()

    def transfer_reset(self):
        self.irq_status = self.irq_enable = 0
        self.bridge_status = 0

    def open_bridge(self):
        self.closed = False
        self.waiting = 0

    def datapath_reset(self):
        self.lost_slots = [0, 0]
        self.spurious = self.missing = self.corr = self.uncorr = 0
        self.last_corr = self.last_uncorr = 0
        self.drop = 0
        self.ticks_snapshot = 0

    def link_lost(self):
        return self.inputs["clk_lost"] | self.inputs["rx_lost"]

    def set_input(self, name, value):
        before_lost, before_alarm = self.link_lost(), self.inputs["rx_alarm"]
        self.inputs[name] = value
        self.irq_status |= self.link_lost() & ~before_lost & 3
        if self.inputs["rx_alarm"] & ~before_alarm:
            self.irq_status |= 1 << 5

    def pulse(self, name, address=0):
        # Several tables can report in one cycle, each event counted
        if name in ("corr", "corr3"):
            events = 3 if name == "corr3" else 1
            self.corr, self.last_corr = min(self.corr + events, 0xFFFF), address
        elif name in ("uncorr", "uncorr2"):
            events = 2 if name == "uncorr2" else 1
            self.uncorr, self.last_uncorr = min(self.uncorr + events, 0xFFFF), address
            self.irq_status |= 1 << 2
        elif name == "spurious":
            self.spurious = min(self.spurious + 1, 0xFFFF)
        elif name == "missing":
            self.missing = min(self.missing + 1, 0xFFFF)
            self.irq_status |= 1 << 3
        elif name == "step":
            self.irq_status |= 1 << 4
        elif name in ("lost0", "lost1"):
            link = int(name[-1])
            self.lost_slots[link] = min(self.lost_slots[link] + 1, MASK32)
        elif name == "drop":
            self.drop = 1
        else:
            raise ValueError(name)

    def write(self, address, data):
        if self.closed and dp_writable(address):
            if self.waiting == WAITING_WRITES:
                if not self.bridge_status & 1:
                    self.bridge_status |= 1 | address << 16
                return
            self.waiting += 1
        if is_table(address):
            self.events.append(("tbl_we", address, data))
            self.table[address] = data
        elif address == SOFT_RESET:
            if data & 0x3F:
                self.events.append(("soft", data & 0x3F, 0))
            if data & 0x20:
                self.transfer_reset()
        elif address == IRQ_STATUS:
            self.irq_status &= ~data & 0x3F
        elif address == IRQ_ENABLE:
            self.irq_enable = data & 0x3F
        elif address == BRIDGE_STATUS:
            if data & 1:
                self.bridge_status &= ~0xFFFF_0001
            if data & 2:
                self.bridge_status &= ~2
        elif address == 0x0028:
            self.deskew_control = data & 0x303
        elif address == GAIN:
            self.gain = data & 0x3FF
        elif 0x10 <= address <= 0x1F:
            self.delay[address - 0x10] = data & 0xFF
        elif address in (RX_READ_POINT, RX_READ_POINT + 1):
            self.read_point[address - RX_READ_POINT] = data & 3
        elif address == PPS_PERIOD:
            self.period = data
        elif address == PPS_WINDOW:
            self.window = data
        elif address == PPS_RELOCK:
            self.relock = data & 0xFF
        elif address == COMMIT:
            self.events.append(("commit", 0, data))
            self.drop = 0
        elif address == ARM:
            self.events.append(("arm", 0, data))
        elif address == DISARM:
            self.events.append(("disarm", 0, data))
        elif address == SECONDS:
            self.events.append(("seconds", 0, data))
        elif address == ECC_INJECT:
            self.events.append(("inj", 0, data))

    def read(self, address):
        i = self.inputs
        if self.closed and dp_readable(address):
            self.bridge_status |= 2
            return REFUSED
        if is_table(address):
            self.events.append(("tbl_re", address, 0))
            # The datapath end answers zero when the table owner stays silent
            return 0 if i["table_silent"] else self.table.get(address, 0)
        if 0x10 <= address <= 0x1F:
            return self.delay[address - 0x10]
        link = address & 1
        values = {
            ID: 0xDBF0_0001,
            BUILD: self.samples,
            STATUS: (i["grid_running"] << 6 | i["tx_up"] << 4 | i["pps_locked"] << 3
                     | self.link_lost() << 1 | i["pll_locked"]),
            IRQ_STATUS: self.irq_status,
            IRQ_ENABLE: self.irq_enable,
            BRIDGE_STATUS: self.bridge_status,
            # no transfer is given up in these operations
            BRIDGE_LOST: 0,
            GAIN: self.gain,
            PPS_PERIOD: self.period,
            PPS_WINDOW: self.window,
            PPS_RELOCK: self.relock,
            PPS_COUNTS: self.missing << 16 | self.spurious,
            ECC_COUNTS: self.uncorr << 16 | self.corr,
            ECC_LAST: self.last_uncorr << 16 | self.last_corr,
            CHANGE_STATUS: (i["active_sched_id"] << 16 | i["change_refusal"] << 8 | self.drop << 5
                            | i["shadow_ready"] << 4 | i["change_state"]),
            SECONDS: i["seconds"],
            TICKS: self.ticks_snapshot,
            0x0028: self.deskew_control,
        }
        if address in (RX_READ_POINT, RX_READ_POINT + 1):
            return self.read_point[link]
        if address in (RX_STATUS, RX_STATUS + 1):
            return (i[f"offset{link}"] << 8 | ((i["rx_alarm"] >> link) & 1) << 5
                    | ((i["rx_aligned"] >> link) & 1) << 4 | i[f"arrival{link}"])
        if address in (LOST_FRAMES, LOST_FRAMES + 1):
            return i[f"last{link}"] << 16 | i[f"first{link}"]
        if address in (LOST_SLOTS, LOST_SLOTS + 1):
            return self.lost_slots[link]
        if address == SECONDS:
            self.ticks_snapshot = i["ticks"]
        return values.get(address, 0)

    def irq_n(self):
        return int(not (self.irq_status & self.irq_enable))

    def cfg(self):
        return [self.gain, self.period, self.window, self.relock] + self.read_point + self.delay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("outdir")
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit")
    parser.add_argument("--samples", type=int, choices=(16, 64), default=16, help="SAMPLES of the build")
    args = parser.parse_args()

    regs = Registers(args.samples)
    ops = []

    def write(address, *data):
        for k, d in enumerate(data):
            regs.write(address + k, d)
        ops.append(("W", address, len(data)) + tuple(data))

    def read(address, count=1):
        values = [regs.read(address + k) for k in range(count)]
        regs.read(address + count)  # fetched ahead while the last word leaves
        ops.append(("R", address, count) + tuple(values))

    def status(name, value):
        regs.set_input(name, value)
        ops.append(("ST", name, value))

    def pulse(name, address=0):
        regs.pulse(name, address)
        ops.append(("EV", name, address))

    def check():
        ops.append(("CHECK", regs.irq_n()) + tuple(regs.cfg()))

    # access right after the control and datapath resets
    ops.append(("CTLRST",))
    regs.control_reset()
    regs.datapath_reset()
    write(0x1000, 0x1234_5678)
    read(ID)
    read(0x1000)
    read(BUILD)
    check()

    # configuration, readback and the datapath copy
    write(GAIN, 0xFFFF_F3FF)
    write(0x10, *range(0x100, 0x110))
    write(0x1C, 0xAB, 0xCD, 0xEF, 0x12)
    write(RX_READ_POINT, 1, 3)
    write(PPS_PERIOD, 10_000, 100, 0x105)
    read(GAIN)
    read(0x10, 4)
    read(0x1C, 4)
    read(RX_READ_POINT, 2)
    read(PPS_PERIOD, 3)
    read(BRIDGE_STATUS)
    read(BRIDGE_LOST)
    check()

    # tables, burst write and read
    write(0x1100, 0x0101_0101, 0x0202_0202, 0x0303_0303, 0x0404_0404)
    write(0x2000, 0x7FF, 0x400, 0x555)
    read(0x1100, 4)
    read(0x2000, 3)
    read(0x13FF)
    read(0x20FF)

    # commands and error injection
    write(COMMIT, 0x42)
    write(ARM, 0x8000_0000)
    write(DISARM, 1)
    write(SECONDS, 777)
    write(ECC_INJECT, 0x1234_5678)
    write(SOFT_RESET, 0x1F)
    write(SOFT_RESET, 0x04)
    write(ID, 0)
    read(ID)

    # datapath status and counters
    for name, value in (("rx_aligned", 3), ("arrival0", 1), ("arrival1", 2), ("offset0", 9),
                        ("offset1", 15), ("first0", 0x1111), ("last0", 0x2222), ("first1", 0x3333),
                        ("last1", 0x4444), ("change_state", 2), ("change_refusal", 5),
                        ("active_sched_id", 0x42), ("grid_running", 1), ("pps_locked", 1),
                        ("tx_up", 2), ("seconds", 0x0102_0304), ("ticks", 0x1234)):
        status(name, value)
    pulse("lost0")
    pulse("lost1")
    pulse("lost1")
    pulse("spurious")
    pulse("corr", 0x1005)
    pulse("corr", 0x2007)
    pulse("corr3", 0x1009)
    pulse("uncorr2", 0x120A)
    pulse("drop")
    read(RX_STATUS, 8)
    read(CHANGE_STATUS)
    read(STATUS)
    status("ticks", 0x5678)
    read(TICKS)
    read(SECONDS)
    read(TICKS)
    read(PPS_COUNTS, 1)
    read(ECC_COUNTS, 2)
    write(COMMIT, 0x43)
    read(CHANGE_STATUS)

    # interrupts
    write(IRQ_ENABLE, 0x3F)
    check()
    pulse("uncorr", 0x1234)
    check()
    read(IRQ_STATUS)
    read(ECC_LAST)
    write(IRQ_STATUS, 0x04)
    check()
    pulse("missing")
    pulse("step")
    status("clk_lost", 2)
    status("rx_lost", 1)
    status("rx_alarm", 2)
    read(IRQ_STATUS)
    read(STATUS)
    read(PPS_COUNTS)
    write(IRQ_ENABLE, 0x10)
    write(IRQ_STATUS, 0x2F)
    check()
    read(IRQ_STATUS)
    write(IRQ_STATUS, 0x10)
    check()
    status("clk_lost", 0)
    status("rx_lost", 0)
    status("rx_alarm", 0)

    # datapath held in reset and then clearing its tables: local registers
    # answer, five datapath writes wait (one in the bridge and four in the
    # queue), the sixth and seventh are refused and the first refused address
    # is kept, a datapath read is refused, nothing reaches the datapath before
    # the shadow first reports ready, and the configuration is copied on release.
    # Made as seven single writes, the same hold outlasts the control end's
    # watchdog, and the testbench runs that form as a case of its own.
    ops.append(("DPRST", 1))
    regs.closed = True
    status("shadow_ready", 0)
    write(0x1200, 0xCAFE_F00D, 0xDEAD_BEEF, 0xFEED_FACE, 0x0BAD_CAFE, 0x1357_9BDF, 0x2468_ACE0,
          0x5555_AAAA)
    read(BRIDGE_STATUS)
    read(0x1207)
    read(BRIDGE_STATUS)
    write(GAIN, 0x155)
    read(ID)
    read(GAIN)
    ops.append(("DPRST", 0))
    regs.datapath_reset()
    read(ID)
    write(GAIN, 0x156)
    status("shadow_ready", 1)
    regs.open_bridge()
    write(BRIDGE_STATUS, 1)
    read(BRIDGE_STATUS)
    write(0x1206, 0x0F0F_0F0F)
    read(0x1200, 7)
    read(ECC_COUNTS)
    write(BRIDGE_STATUS, 2)
    read(BRIDGE_STATUS)
    read(BRIDGE_LOST)
    check()

    # a refusal in a later window sets bit 0 again with its own address
    ops.append(("DPRST", 1))
    regs.closed = True
    status("shadow_ready", 0)
    write(0x1210, *range(0x10, 0x16))
    ops.append(("DPRST", 0))
    regs.datapath_reset()
    status("shadow_ready", 1)
    regs.open_bridge()
    read(BRIDGE_STATUS)
    read(0x1210, 6)
    write(BRIDGE_STATUS, 3)
    read(BRIDGE_STATUS)

    # read time-out with the request already in the bridge: the datapath end
    # makes the read once the shadow is ready, and its late answer is dropped
    write(0x1300, 0xA5A5_0001, 0xA5A5_0002, 0xA5A5_0003)
    ops.append(("DPRST", 1))
    status("shadow_ready", 0)
    ops.append(("DPRST", 0))
    regs.datapath_reset()
    regs.closed = True
    read(0x1300)
    regs.events.append(("tbl_re", 0x1300, 0))
    status("shadow_ready", 1)
    regs.open_bridge()
    read(0x1302)
    read(BRIDGE_STATUS)
    read(BRIDGE_LOST)
    write(BRIDGE_STATUS, 2)

    # a live datapath read is never refused: status reads, table reads and a
    # table read that the owner leaves unanswered, which the datapath end
    # answers with zero inside the time-out
    read(0x1300, 3)
    read(CHANGE_STATUS)
    read(RX_STATUS, 6)
    status("table_silent", 1)
    read(0x1301)
    read(0x1200, 2)
    status("table_silent", 0)
    read(0x1301)
    read(BRIDGE_STATUS)

    # shadow not ready later on (a copy after a switch): the bridge stays open
    # and the table owner decides
    status("shadow_ready", 0)
    write(0x1207, 0x7777_0000)
    status("shadow_ready", 1)
    read(0x1207)

    # control soft reset with an interrupt pending: the read issued at once
    # waits at the toggle synchronizer and is taken in the first cycle after
    write(IRQ_ENABLE, 0x3F)
    pulse("uncorr", 0x1201)
    check()
    write(SOFT_RESET, 0x20)
    read(IRQ_ENABLE)
    ops.append(("FIRST", 1))
    read(IRQ_STATUS)
    read(GAIN)
    read(0x1200, 2)
    read(ECC_COUNTS)
    check()
    write(IRQ_ENABLE, 0x04)
    pulse("uncorr", 0x1202)
    read(IRQ_STATUS)
    check()

    # control reset in the middle of the traffic
    ops.append(("CTLRST",))
    regs.control_reset()
    regs.datapath_reset()
    read(GAIN)
    read(PPS_PERIOD)
    read(BRIDGE_STATUS)
    read(BRIDGE_LOST)
    check()

    if args.corrupt:
        index = next(n for n, op in enumerate(ops) if op[0] == "R" and op[1] == 0x22)
        op = list(ops[index])
        op[3] ^= 1 << 4
        ops[index] = tuple(op)

    with open(f"{args.outdir}/ops.txt", "w") as out:
        out.write(f"{len(ops)}\n")
        for op in ops:
            out.write(" ".join(str(v) if isinstance(v, str) else f"{v:x}" for v in op) + "\n")
    with open(f"{args.outdir}/events.txt", "w") as out:
        out.write(f"{len(regs.events)}\n")
        for kind, a, b in regs.events:
            out.write(f"{kind} {a:x} {b:x}\n")
    print(f"{len(ops)} operations, {len(regs.events)} events")


if __name__ == "__main__":
    main()
