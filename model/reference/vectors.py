# Case folders for the testbench: N4 beats, descriptors and expected results, phase by phase

import os

from . import pfcp
from .classify import WALK_LIMIT_DEFAULT, classify, host_check_of, pack_descriptor, walk
from .mirror import Mirror

END_PHASE = 0xFF
RACE = 0x01
END_REGISTERS = 0xFFFF
WALK_LIMIT_ADDRESS = 0x010


class Case:
    def __init__(self, name):
        self.name = name
        self.mirror = Mirror()
        self.phase = 0
        self.n4 = []
        self.desc = []
        self.expect = []
        self.frames = []
        self.checks = []
        self.packets = 0
        self.registers = []
        self.walk_limit = WALK_LIMIT_DEFAULT

    def write_register(self, address, data):
        """An APB write made after initialization and before phase 0."""
        assert self.phase == 0 and not self.frames and not self.checks, "register writes come before phase 0"
        assert 0 <= address < END_REGISTERS and address % 4 == 0 and 0 <= data < 1 << 32
        if address == WALK_LIMIT_ADDRESS and data & 0xFF:
            self.walk_limit = data & 0xFF
        self.registers.append("%04x%08x" % (address, data))

    def send(self, frame, keep=None):
        """Queue a frame for this phase. keep cuts it after that many octets (tlast early)."""
        if keep is not None:
            frame = frame[:keep]
        self.frames.append(frame)

    def check(self, descriptor, want=None):
        """Queue a descriptor. want is a status, (status, pdr_id) or (status, pdr_id, host_check), checked on
        the model's final answer."""
        self.checks.append((descriptor, want))

    def end_phase(self, race=False):
        assert self.phase < END_PHASE, "too many phases"
        mirror = self.mirror
        old = [classify(mirror, descriptor, self.walk_limit) for descriptor, _ in self.checks]
        commits = mirror.commits
        for frame in self.frames:
            for data, keep, last in pfcp.beats(frame):
                self.n4.append("%02x%03x%016x" % (self.phase, int(last) << 8 | keep, data))
            mirror.receive(frame)
            self.packets += 1
        assert not mirror.pending, "a phase must end with every request answered"
        if race:
            assert mirror.commits - commits <= 1, "a race phase may hold one commit only"
        for position, (descriptor, want) in enumerate(self.checks):
            new = classify(mirror, descriptor, self.walk_limit)
            self._assert(want, walk(mirror, descriptor, self.walk_limit), new, descriptor)
            alternative = old[position] if race else new
            self.desc.append("%02x%02x%032x" % (self.phase, RACE if race else 0, pack_descriptor(descriptor)))
            self.expect.append("%016x%016x" % (alternative, new))
        self.frames = []
        self.checks = []
        self.phase += 1

    def _assert(self, want, walked, result, descriptor):
        if want is None:
            return
        status, session, pdr, _ = walked
        if isinstance(want, tuple):
            ok = status == want[0] and pdr is not None and pdr.pdr_id == want[1]
            ok = ok and (len(want) < 3 or host_check_of(result) == want[2])
        else:
            ok = status == want
        assert ok, "%s phase %d: %r gave status %d PDR %s host check %d, wanted %r" % (
            self.name, self.phase, descriptor, status, pdr.pdr_id if pdr else None, host_check_of(result), want)

    def write(self, root):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "n4.hex"), "w") as out:
            out.write("".join(line + "\n" for line in self.n4))
            out.write("%02x%019x\n" % (END_PHASE, 0))
        with open(os.path.join(folder, "desc.hex"), "w") as out:
            out.write("".join(line + "\n" for line in self.desc))
            out.write("%02x%034x\n" % (END_PHASE, 0))
        with open(os.path.join(folder, "expect.hex"), "w") as out:
            out.write("".join(line + "\n" for line in self.expect))
        registers = os.path.join(folder, "registers.hex")
        if not self.registers and os.path.exists(registers):
            os.remove(registers)
        if self.registers:
            with open(registers, "w") as out:
                out.write("".join(line + "\n" for line in self.registers))
                out.write("%04x%08x\n" % (END_REGISTERS, 0))
