"""Frame-by-frame model of one receive port: framing, parity, overhead and pointers."""

import sonet

NORM = 0
AIS = 1
LOP = 2

CONC = 0
AISC = 1
LOPC = 2

COUNTERS = 64
B1_INDEX = 48
B2_ALL_INDEX = 49
REI_INDEX = 50
OOF_INDEX = 51
LOS_INDEX = 52
LOF_INDEX = 53
AIS_L_INDEX = 54
RDI_L_INDEX = 55
INC_INDEX = 56
DEC_INDEX = 57
NDF_INDEX = 58
AIS_P_INDEX = 59
LOP_P_INDEX = 60
IN_FRAME_INDEX = 61


def matches(nibble, pattern):
    return 4 - sonet.popcount((nibble ^ pattern) & 0xF)


def classify(word, active):
    """Pointer event of one received H1/H2 pair against the active offset."""
    if word == 0xFFFF:
        return "ais", None
    ndf = word >> 12
    value = word & 0x3FF
    enabled = matches(ndf, sonet.NDF_ENABLED) >= 3
    normal = matches(ndf, sonet.NDF_NORMAL) >= 3
    if enabled and value == 0x3FF:
        return "conc", None
    if enabled and value <= sonet.POINTER_MAX:
        return "ndf", value
    if normal:
        if active is not None:
            if value == active:
                return "norm", value
            inverted_i = sonet.popcount((value ^ active) & sonet.I_BITS)
            inverted_d = sonet.popcount((value ^ active) & sonet.D_BITS)
            if inverted_i >= 3 and inverted_d < 3:
                return "inc", None
            if inverted_d >= 3 and inverted_i < 3:
                return "dec", None
        if value <= sonet.POINTER_MAX:
            return "new", value
    return "inv", None


class Pointer:
    """One STS-1's pointer interpreter, with the concatenated states of a slave."""

    def __init__(self, first):
        self.first = first
        self.state = LOP
        self.active = None
        self.slave = False
        self.slave_state = CONC
        self.invalid_count = 0
        self.ais_count = 0
        self.new_value = None
        self.new_count = 0
        self.conc_count = 0
        self.since_adjust = 99

    def clear_counts(self):
        self.invalid_count = 0
        self.ais_count = 0
        self.new_count = 0
        self.new_value = None

    def receive(self, word):
        """Returns the accepted adjustment of this frame: inc, dec, ndf or None."""
        self.since_adjust += 1
        active = self.active if self.state == NORM and not self.slave else None
        event, value = classify(word, active)

        if event == "conc" and self.first:
            event = "inv"
        if event == "conc":
            self.slave = True
            self.ais_count = 0
            self.invalid_count = 0
            self.conc_count += 1
            if self.slave_state != CONC and self.conc_count >= 3:
                self.slave_state = CONC
            return None
        self.conc_count = 0

        if self.slave:
            if event == "ais":
                self.ais_count += 1
                self.invalid_count = 0
                if self.ais_count >= 3:
                    self.slave_state = AISC
                return None
            self.ais_count = 0
            self.invalid_count += 1
            if self.invalid_count >= 8:
                self.slave_state = LOPC
            return None

        if event == "ais":
            self.ais_count += 1
            self.invalid_count = 0
            self.new_count = 0
            self.new_value = None
            if self.ais_count >= 3:
                self.state = AIS
                self.active = None
            return None

        if event in ("inc", "dec", "ndf") and self.since_adjust <= 3 and self.state == NORM:
            # Receivers differ on adjustments this close to the last pointer change,
            # so the scenarios must not contain them.
            raise ValueError("pointer adjustment within three frames of the last pointer change")

        if event in ("inc", "dec"):
            self.active = (self.active + (1 if event == "inc" else -1)) % (sonet.POINTER_MAX + 1)
            self.since_adjust = 0
            self.clear_counts()
            return event

        if event == "ndf":
            if self.state in (NORM, AIS):
                self.active = value
                self.state = NORM
                self.since_adjust = 0
                self.clear_counts()
                return "ndf"
            event = "new" if self.state == LOP else "inv"

        if event == "norm":
            self.clear_counts()
            return None

        if event == "new":
            self.ais_count = 0
            self.invalid_count = 0
            if value == self.new_value:
                self.new_count += 1
            else:
                self.new_value = value
                self.new_count = 1
            if self.new_count >= 3:
                self.active = value
                self.state = NORM
                self.since_adjust = 0
                self.clear_counts()
            return None

        self.ais_count = 0
        self.new_count = 0
        self.new_value = None
        self.invalid_count += 1
        if self.invalid_count >= 8:
            self.state = LOP
            self.active = None
        return None


def merged_status(pointers):
    """Reported state, pointer and slave bit of every STS-1 after the merge step."""
    report = [None] * sonet.STS
    master = 0
    groups = []
    for sts in range(sonet.STS):
        if not pointers[sts].slave or sts == 0:
            master = sts
            groups.append([sts])
        else:
            groups[-1].append(sts)
    for group in groups:
        head = pointers[group[0]]
        lopc = any(pointers[s].slave_state == LOPC for s in group[1:])
        state = LOP if lopc else head.state
        value = head.active if state == NORM else None
        for sts in group:
            report[sts] = (state, value, sts != group[0])
    return report, groups


class Receiver:
    """One port, stepped once a frame at the frame's last word."""

    def __init__(self, lof_set=24, lof_clear=24):
        self.lof_set = lof_set
        self.lof_clear = lof_clear
        self.reset()

    def reset(self):
        self.framing = "search"
        self.oof = True
        self.lof = True
        self.los = True
        self.errored = 0
        self.oof_frames = 0
        self.in_frames = 0
        self.previous_line = None
        self.previous_clear = None
        self.k_candidate = None
        self.k_count = 0
        self.k_accepted = (0, 0)
        self.k_seen = False
        self.s1_candidate = None
        self.s1_count = 0
        self.s1 = 0
        self.runs = {"ais": 0, "rdi": 0}
        self.ais_l = False
        self.rdi_l = False
        self.m1 = 0
        self.pointers = [Pointer(sts == 0) for sts in range(sonet.STS)]
        self.section_dcc = []
        self.line_dcc = []
        self.events = []

    def defects(self):
        return (self.los, self.lof, self.oof, self.ais_l, self.rdi_l, self.k_accepted, self.s1)

    def step(self, line, clear, descrambler=True):
        """Process one frame; returns this frame's counter increments and summary."""
        before = self.defects()
        pointers_before, _ = merged_status(self.pointers)
        counts = [0] * COUNTERS
        counts_masters = None
        pattern = line[46:50] == bytes([sonet.A1, sonet.A1, sonet.A2, sonet.A2])

        # framing at the pattern of this frame
        if self.framing == "search":
            if pattern:
                self.framing = "confirm"
        elif self.framing == "confirm":
            if pattern:
                self.framing = "in"
                self.oof = False
                self.los = False
                self.errored = 0
                self.in_frames = 0
            else:
                self.framing = "search"
        else:
            if pattern:
                self.errored = 0
            else:
                self.errored += 1
                if self.errored == 4:
                    self.framing = "search"
                    self.oof = True
                    self.oof_frames = 0
                    counts[OOF_INDEX] += 1

        if self.oof:
            self.oof_frames += 1
            if not self.lof and self.oof_frames > self.lof_set:
                self.lof = True
                counts[LOF_INDEX] += 1
        else:
            self.in_frames += 1
            if self.lof and self.in_frames > self.lof_clear:
                self.lof = False

        if not self.oof:
            received = clear if descrambler else line
            # Parity counts only in a frame whose checked bytes all arrived in
            # frame. OOF clears in row 0, so B2 (rows 3 to 8 and the payload)
            # starts with the next frame and B1 (every byte) a frame later.
            if self.in_frames >= 2:
                b2 = sonet.bip_b2(self.previous_clear)
                for sts in range(sonet.STS):
                    errors = sonet.popcount(b2[sts] ^ received[sonet.position(4, sonet.sts_position(sts))])
                    counts[sts] = errors
                    counts[B2_ALL_INDEX] += errors
            if self.in_frames >= 3:
                b1 = sonet.bip_b1(self.previous_line)
                counts[B1_INDEX] = sonet.popcount(b1 ^ received[sonet.position(*sonet.B1_POS)])
            self.overhead(received, counts)
            counts_masters = self.pointer_frame(received, counts)
            counts[REI_INDEX] = self.m1
            counts[IN_FRAME_INDEX] = 1
            if self.ais_l:
                counts[AIS_L_INDEX] = 1
            if self.rdi_l:
                counts[RDI_L_INDEX] = 1
            self.section_dcc += [received[sonet.position(*p)] for p in sonet.SECTION_DCC]
            self.line_dcc += [received[sonet.position(*p)] for p in sonet.LINE_DCC]

        self.previous_line = line
        self.previous_clear = clear
        self.frame_events(before, pointers_before, counts)
        if counts_masters is None:
            counts_masters = list(counts)
        return counts, counts_masters

    def overhead(self, frame, counts):
        k1 = frame[sonet.position(*sonet.K1_POS)]
        k2 = frame[sonet.position(*sonet.K2_POS)]
        if (k1, k2) == self.k_candidate:
            self.k_count += 1
        else:
            self.k_candidate = (k1, k2)
            self.k_count = 1
        if self.k_count >= 3:
            self.k_accepted = (k1, k2)
            self.k_seen = True

        code = k2 & 0x7
        self.ais_l = self.persist("ais", code == 0x7, self.ais_l)
        self.rdi_l = self.persist("rdi", code == 0x6, self.rdi_l)

        s1 = frame[sonet.position(*sonet.S1_POS)] & 0xF
        if s1 == self.s1_candidate:
            self.s1_count += 1
        else:
            self.s1_candidate = s1
            self.s1_count = 1
        if self.s1_count >= 8:
            self.s1 = s1
        self.m1 = frame[sonet.position(*sonet.M1_POS)]

    def frame_events(self, before, pointers_before, counts):
        """Events of this frame as (code, data), in code order."""
        after = self.defects()
        self.events = []
        for code, (old, new) in enumerate(zip(before[:5], after[:5]), start=1):
            if old != new:
                self.events.append((code, int(new)))
        if before[5] != after[5]:
            self.events.append((0x06, after[5][0]))
        if before[6] != after[6]:
            self.events.append((0x07, after[6]))
        pointers_after, _ = merged_status(self.pointers)
        for code, state in ((0x08, AIS), (0x09, LOP)):
            changed = sum(1 for old, new in zip(pointers_before, pointers_after)
                          if (old[0] == state) != (new[0] == state))
            if changed:
                self.events.append((code, changed))
        if counts[NDF_INDEX]:
            self.events.append((0x0a, counts[NDF_INDEX]))

    def persist(self, name, present, defect):
        """Five frames with the code set the defect, five without clear it."""
        if present != defect:
            self.runs[name] += 1
        else:
            self.runs[name] = 0
        if self.runs[name] >= 5:
            self.runs[name] = 0
            return present
        return defect

    def pointer_frame(self, frame, counts):
        before, _ = merged_status(self.pointers)
        adjust = []
        for sts in range(sonet.STS):
            place = sonet.sts_position(sts)
            word = (frame[sonet.position(3, place)] << 8) | frame[sonet.position(3, sonet.STS + place)]
            adjust.append(self.pointers[sts].receive(word))
        after, groups = merged_status(self.pointers)

        masters = list(counts)
        for group in groups:
            action = adjust[group[0]]
            index = {"inc": INC_INDEX, "dec": DEC_INDEX, "ndf": NDF_INDEX}.get(action)
            if index is not None:
                counts[index] += len(group)
                masters[index] += 1
            state = after[group[0]][0]
            if state == AIS:
                counts[AIS_P_INDEX] += len(group)
                masters[AIS_P_INDEX] += 1
            if state == LOP:
                counts[LOP_P_INDEX] += len(group)
                masters[LOP_P_INDEX] += 1
        self.last_status = after
        return masters

    @property
    def sf(self):
        return self.los or self.lof or self.ais_l

    def status_word(self, offset):
        return (int(self.los) | int(self.lof) << 1 | int(self.oof) << 2 |
                int(self.ais_l) << 3 | int(self.rdi_l) << 4 |
                int(self.k_seen and not self.sf) << 5 | (offset & 0x1F) << 8)

    def overhead_word(self):
        k1, k2 = self.k_accepted
        return k1 | k2 << 8 | self.s1 << 16 | self.m1 << 24

    def pointers_word(self):
        status, _ = merged_status(self.pointers)
        any_ais = any(s[0] == AIS for s in status)
        any_lop = any(s[0] == LOP for s in status)
        any_lopc = any(p.slave and p.slave_state == LOPC for p in self.pointers)
        return int(any_ais) | int(any_lop) << 1 | int(any_lopc) << 2

    def sts_word(self, sts):
        """Expected STS1_n value and the mask of the bits that the rules fix."""
        status, _ = merged_status(self.pointers)
        state, value, slave = status[sts]
        if state == NORM:
            return value | state << 10 | int(slave) << 12, 0x1FFF
        return state << 10, 0x0C00


class BerMonitor:
    """Window count of B2 errors with set and clear thresholds for SF and SD."""

    def __init__(self):
        self.window = 8000
        self.thresholds = {"sf": (0, 0), "sd": (0, 0)}
        self.restart()
        self.defect = {"sf": False, "sd": False}

    def restart(self):
        self.count = 0
        self.frames = 0

    def set_window(self, frames):
        self.window = frames or 65536
        self.restart()

    def frame(self, errors):
        """One reported frame; returns the defects that changed."""
        changed = []
        self.count = min(self.count + errors, 1048575)
        self.frames += 1
        for name, (set_level, clear_level) in self.thresholds.items():
            if set_level and self.count >= set_level and not self.defect[name]:
                self.defect[name] = True
                changed.append(name)
        if self.frames == self.window:
            for name, (set_level, clear_level) in self.thresholds.items():
                clear_level = clear_level or set_level
                if self.defect[name] and (not set_level or self.count < clear_level):
                    self.defect[name] = False
                    changed.append(name)
            self.restart()
        for name, (set_level, _) in self.thresholds.items():
            if not set_level:
                self.defect[name] = False
        return changed

    def status_word(self):
        return int(self.defect["sf"]) | int(self.defect["sd"]) << 1 | self.count << 2
