#!/usr/bin/env python3
"""Writes every case folder under tests/cases (or the folder given) from fixed seeds."""

import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from reference import hashing, pfcp  # noqa: E402
from reference.classify import (HIT, NO_RULE, NO_SESSION, WALK_LIMIT, Descriptor, downlink,  # noqa: E402
                                uplink, walk)
from reference.control import FarSpec, PdrSpec, Peers  # noqa: E402
from reference.mirror import KIND_TEID, KIND_UE  # noqa: E402
from reference.pfcp import BUFF, DROP, DUPL, FORW, IF_ACCESS, IF_CORE, IF_SGI_LAN, NOCP  # noqa: E402
from reference.vectors import WALK_LIMIT_ADDRESS, Case  # noqa: E402

EF = (0xB8, 0xFC)
AF41 = (0x88, 0xFC)
AF21 = (0x48, 0xFC)
SERVER = 0x08080808
GNB = 0x0A020001


class Numbers:
    """Unique TEIDs, UE addresses and SEIDs, optionally kept off some hash rows."""

    def __init__(self, rng, keep_key=None, keep_seid=None):
        self.rng = rng
        self.used = set()
        self.keep_key = keep_key or (lambda kind, value: True)
        self.keep_seid = keep_seid or (lambda value: True)

    def _unique(self, draw, keep):
        while True:
            value = draw()
            if value and value not in self.used and keep(value):
                self.used.add(value)
                return value

    def teid(self):
        return self._unique(lambda: self.rng.getrandbits(32), lambda v: self.keep_key(KIND_TEID, v))

    def ue(self):
        return self._unique(lambda: 0x0A2D0000 | self.rng.getrandbits(16), lambda v: self.keep_key(KIND_UE, v))

    def seid(self):
        return self._unique(lambda: self.rng.getrandbits(64), self.keep_seid)

    def take(self, value):
        assert value not in self.used
        self.used.add(value)
        return value


class Session:
    """What the SMF and UPF hold for one PFCP session."""

    def __init__(self, numbers, pdrs, fars, ue=None, up_seid=None):
        self.cp_seid = numbers.seid()
        self.up_seid = up_seid if up_seid is not None else numbers.seid()
        self.ue = ue
        self.pdrs = {p.pdr_id: p for p in pdrs}
        self.fars = {f.far_id: f for f in fars}
        self.created = {p.pdr_id: numbers.teid() for p in pdrs if p.choose}

    def teid_of(self, pdr_id):
        spec = self.pdrs[pdr_id]
        return self.created[pdr_id] if spec.choose else spec.teid


def template(numbers, base=0, actions=(FORW, FORW, FORW | DUPL), ue=None, teid=None):
    """Six rules: UL QFI 1, DL EF, UL QFI 2, DL AF41, UL default, DL default."""
    ue = ue if ue is not None else numbers.ue()
    teid = teid if teid is not None else numbers.teid()
    pdrs = [
        PdrSpec(base + 1, 10, IF_ACCESS, base + 1, teid=teid, ue=ue, qfi=1, header_removal=True,
                instance="internet"),
        PdrSpec(base + 2, 20, IF_CORE, base + 2, ue=ue, tos=EF, instance="internet"),
        PdrSpec(base + 3, 30, IF_ACCESS, base + 1, teid=teid, ue=ue, qfi=2, header_removal=True),
        PdrSpec(base + 4, 40, IF_CORE, base + 3, ue=ue, tos=AF41),
        PdrSpec(base + 5, 50, IF_ACCESS, base + 1, teid=teid, ue=ue, header_removal=True),
        PdrSpec(base + 6, 60, IF_CORE, base + 2, ue=ue),
    ]
    fars = [
        FarSpec(base + 1, actions[0], IF_CORE),
        FarSpec(base + 2, actions[1], IF_ACCESS, header_creation=(numbers.teid(), GNB)),
        FarSpec(base + 3, actions[2], IF_ACCESS, header_creation=(numbers.teid(), GNB)),
    ]
    return Session(numbers, pdrs, fars, ue=ue)


def template_traffic(session, base=0):
    """One descriptor for each of the six rule positions, in list order 1..5 (6 is the DL default)."""
    teid = session.teid_of(base + 1)
    ue = session.ue
    return [
        (uplink(teid, ue, qfi=1), base + 1),
        (downlink(ue, tos=0xB8), base + 2),
        (uplink(teid, ue, qfi=2), base + 3),
        (downlink(ue, tos=0x8A), base + 4),
        (uplink(teid, ue, qfi=3), base + 5),
        (downlink(ue, tos=0x00), base + 6),
    ]


def establish(case, peers, session, cause=pfcp.CAUSE_ACCEPTED, pdrs=None):
    pdrs = list(session.pdrs.values()) if pdrs is None else pdrs
    sequence, request = peers.establishment(session.cp_seid, pdrs, list(session.fars.values()))
    case.send(request)
    case.send(peers.establishment_response(sequence, session.cp_seid, session.up_seid, session.created, cause))
    return sequence, request


def modify(case, peers, session, cause=pfcp.CAUSE_ACCEPTED, created=None, **changes):
    sequence, request = peers.modification(session.up_seid, **changes)
    case.send(request)
    case.send(peers.modification_response(sequence, session.cp_seid, created, cause))
    return sequence, request


def delete(case, peers, session):
    sequence, request = peers.deletion(session.up_seid)
    case.send(request)
    case.send(peers.deletion_response(sequence, session.cp_seid))


def index_of(case, session):
    return case.mirror.by_seid[session.up_seid].index


# basic

def case_basic():
    case = Case("basic")
    rng = random.Random(0xA1)
    numbers = Numbers(rng)
    peers = Peers(sequence=0x000100)
    case.write_register(WALK_LIMIT_ADDRESS, 6)

    # Three ordinary sessions
    plain = [template(numbers, actions=(FORW, FORW, FORW | DUPL)),
             template(numbers, actions=(FORW, BUFF | NOCP, DROP)),
             template(numbers, actions=(FORW | DUPL, FORW, FORW))]
    for session in plain:
        establish(case, peers, session)

    # Eight rules on one TEID against a walk limit of six, QFI k on rule k, the default last
    long_teid = numbers.teid()
    long_rules = [PdrSpec(k, 1000 + 10 * k, IF_ACCESS, 1, teid=long_teid, qfi=k if k < 8 else None)
                  for k in range(1, 9)]
    long_list = Session(numbers, long_rules, [FarSpec(1, FORW, IF_CORE)])
    establish(case, peers, long_list, pdrs=long_rules[4:])

    # Exactly six rules
    exact_teid = numbers.teid()
    exact_rules = [PdrSpec(k, 500 + k, IF_ACCESS, 1, teid=exact_teid, qfi=k) for k in range(1, 7)]
    exact = Session(numbers, exact_rules, [FarSpec(1, FORW | DUPL, IF_SGI_LAN)])
    establish(case, peers, exact, pdrs=exact_rules[3:])

    # Flow Description on the DL rule, and an access rule without F-TEID ahead of the TEID rule
    special_ue = numbers.ue()
    special_teid = numbers.teid()
    special = Session(numbers, [
        PdrSpec(1, 10, IF_ACCESS, 1, ue=special_ue, qfi=7),
        PdrSpec(2, 20, IF_ACCESS, 1, teid=special_teid, ue=special_ue),
        PdrSpec(3, 30, IF_CORE, 2, ue=special_ue, flow="permit out 17 from 198.51.100.0/24 to assigned"),
        PdrSpec(4, 40, IF_CORE, 2, ue=special_ue),
    ], [FarSpec(1, FORW, IF_CORE), FarSpec(2, FORW, IF_ACCESS, header_creation=(numbers.teid(), GNB))],
        ue=special_ue)
    establish(case, peers, special)

    # The UPF chooses the N3 TEID
    chosen_ue = numbers.ue()
    chosen = Session(numbers, [
        PdrSpec(1, 10, IF_ACCESS, 1, choose=True, ue=chosen_ue, header_removal=True),
        PdrSpec(2, 20, IF_CORE, 2, ue=chosen_ue),
    ], [FarSpec(1, FORW, IF_CORE), FarSpec(2, FORW, IF_ACCESS, header_creation=(numbers.teid(), GNB))],
        ue=chosen_ue)
    establish(case, peers, chosen)
    case.end_phase()

    # Grow both lists at their heads, so no record is copied
    modify(case, peers, long_list, create_pdrs=long_rules[:4])
    modify(case, peers, exact, create_pdrs=exact_rules[:3])
    case.end_phase()

    for session in plain:
        for descriptor, pdr_id in template_traffic(session):
            case.check(descriptor, (HIT, pdr_id))
        teid = session.teid_of(1)
        case.check(uplink(teid, session.ue), (HIT, 5))
        case.check(uplink(teid, session.ue)._replace(qfi_valid=0, qfi=1), (HIT, 5))
        case.check(uplink(teid, numbers.ue(), qfi=1), NO_RULE)
        case.check(downlink(session.ue, src_if=IF_ACCESS), NO_RULE)
        case.check(downlink(session.ue, src_if=IF_SGI_LAN), NO_RULE)
        case.check(downlink(session.ue, tos=0xBB), (HIT, 2))
        case.check(downlink(session.ue, tos=0xB4), (HIT, 6))

    # No session
    case.check(uplink(numbers.teid(), plain[0].ue, qfi=1), NO_SESSION)
    case.check(downlink(numbers.ue()), NO_SESSION)
    case.check(uplink(plain[0].teid_of(1), plain[0].ue)._replace(teid_valid=0), NO_SESSION)
    case.check(uplink(plain[1].teid_of(1), plain[1].ue)._replace(src_if=IF_CORE), NO_SESSION)
    case.check(Descriptor(IF_ACCESS, 0, 0, 0, 0, 0, SERVER, plain[2].ue), NO_RULE)

    # Walk limit
    case.check(uplink(long_teid, 0, qfi=5), (HIT, 5))
    case.check(uplink(long_teid, 0, qfi=6), (HIT, 6))
    case.check(uplink(long_teid, 0, qfi=7), WALK_LIMIT)
    case.check(uplink(long_teid, 0), WALK_LIMIT)
    case.check(uplink(exact_teid, 0, qfi=6), (HIT, 6))
    case.check(uplink(exact_teid, 0, qfi=1), (HIT, 1))
    case.check(uplink(exact_teid, 0), NO_RULE)

    # Host check, and a match found before any rule carrying the key
    case.check(downlink(special_ue, tos=0x20), (HIT, 3))
    case.check(uplink(special_teid, special_ue), (HIT, 2))
    case.check(uplink(special_teid, special_ue, qfi=7), NO_SESSION)
    case.check(uplink(special_teid, SERVER, qfi=7), NO_RULE)
    case.check(uplink(chosen.teid_of(1), chosen_ue), (HIT, 1))
    case.check(downlink(chosen_ue), (HIT, 2))
    case.end_phase()

    # Every ToS class in use: three sessions of five or four class rules and a default, whose
    # traffic, back to back so that every lane takes some, matches no class and must reach the
    # default
    classed = []
    for base, count in ((0x04, 5), (0x40, 5), (0x60, 4)):
        ue = numbers.ue()
        rules = [PdrSpec(k, 10 * k, IF_CORE, 1, ue=ue, tos=(base + 4 * k, 0xFC)) for k in range(1, count + 1)]
        rules.append(PdrSpec(6, 100, IF_CORE, 1, ue=ue))
        session = Session(numbers, rules, [FarSpec(1, FORW, IF_ACCESS)], ue=ue)
        establish(case, peers, session)
        classed.append(session)
    case.end_phase()
    for _ in range(8):
        for session in classed:
            case.check(downlink(session.ue, tos=0x00), (HIT, 6))
            case.check(downlink(session.ue, tos=0xFC), (HIT, 6))
        for session in plain:
            for descriptor, pdr_id in template_traffic(session):
                case.check(descriptor, (HIT, pdr_id))
    case.end_phase()
    return case


# workload

def case_workload():
    case = Case("workload")
    rng = random.Random(0xA2)
    numbers = Numbers(rng)
    peers = Peers(sequence=0x010000)

    # Churn: 40 Establishments of 1 to 8 rules, then every second one of the last eight deleted, so
    # the free chain is mixed
    churn = []
    for _ in range(40):
        teid = numbers.teid()
        ue = numbers.ue()
        rules = [PdrSpec(k, 10 * k, IF_ACCESS, 1, teid=teid, ue=ue, qfi=k) for k in range(1, rng.randint(1, 8) + 1)]
        session = Session(numbers, rules, [FarSpec(1, FORW, IF_CORE)], ue=ue)
        establish(case, peers, session)
        churn.append(session)
    for session in churn[-8::2]:
        delete(case, peers, session)

    # Four access rules on one TEID, QFI k at precedence k
    teid = numbers.teid()
    ue = numbers.ue()
    rules = [PdrSpec(k, 10 * k, IF_ACCESS, 1, teid=teid, qfi=k) for k in range(1, 5)]
    establish(case, peers, Session(numbers, rules, [FarSpec(1, FORW, IF_CORE)]))
    case.end_phase()

    # Back to back, every match on rule 4
    for _ in range(2000):
        case.check(uplink(teid, ue, qfi=4), (HIT, 4))
    case.end_phase()
    return case


# uncontended

def case_uncontended():
    case = Case("uncontended")
    rng = random.Random(0xA3)
    numbers = Numbers(rng)
    peers = Peers(sequence=0x020000)

    sessions = [template(numbers) for _ in range(4)]
    for session in sessions:
        establish(case, peers, session)
    case.end_phase()

    # One descriptor a phase, rule positions 1, 2, 3, 4, 5 in turn
    for round_number in range(20):
        session = sessions[round_number % len(sessions)]
        for position, (descriptor, pdr_id) in enumerate(template_traffic(session)[:5]):
            case.check(descriptor, (HIT, pdr_id))
            assert walk(case.mirror, descriptor)[3] == position + 1
            case.end_phase()
    return case


# race

def race_traffic(case, sessions, extra, rng, count=32):
    """Race descriptors: the affected ones given in extra, padded with the sessions' ordinary traffic."""
    pool = [d for s in sessions for d, _ in template_traffic(s)]
    picks = list(extra)
    while len(picks) < count:
        picks.append(rng.choice(pool))
    rng.shuffle(picks)
    for descriptor in picks:
        case.check(descriptor)


def settle(case, descriptors):
    """A plain phase after a race, so the next phase starts from an idle engine."""
    for descriptor in descriptors:
        case.check(descriptor)
    case.end_phase()


def case_race():
    case = Case("race")
    rng = random.Random(0xA4)
    numbers = Numbers(rng)
    peers = Peers(sequence=0x030000)

    first = template(numbers)
    second = template(numbers, actions=(FORW | DUPL, FORW, BUFF | NOCP))
    bare_teid = numbers.teid()
    bare_ue = numbers.ue()
    bare = Session(numbers, [PdrSpec(1, 100, IF_ACCESS, 1, teid=bare_teid, header_removal=True)],
                   [FarSpec(1, FORW, IF_CORE), FarSpec(2, FORW, IF_ACCESS, header_creation=(numbers.teid(), GNB))])
    for session in (first, second, bare):
        establish(case, peers, session)
    case.end_phase()
    everyone = [first, second]
    settle(case, [d for s in everyone for d, _ in template_traffic(s)] + [uplink(bare_teid, bare_ue)])

    # CHOOSE F-TEIDs: new keys appear at the switch
    chosen = {11: numbers.teid(), 12: numbers.teid()}
    new_rules = [PdrSpec(11, 5, IF_ACCESS, 1, choose=True, ue=first.ue, qfi=5, header_removal=True),
                 PdrSpec(12, 55, IF_ACCESS, 3, choose=True, ue=first.ue, header_removal=True)]
    affected = [uplink(chosen[11], first.ue, qfi=5), uplink(chosen[12], first.ue, qfi=5),
                uplink(chosen[12], first.ue), uplink(chosen[11], first.ue, qfi=1)] * 4
    modify(case, peers, first, create_pdrs=new_rules, created=chosen)
    race_traffic(case, everyone, affected, rng)
    case.end_phase(race=True)
    settle(case, affected[:4])

    # Removed key
    affected = [uplink(chosen[11], first.ue, qfi=5), uplink(chosen[12], first.ue, qfi=5)] * 6
    modify(case, peers, first, remove_pdrs=[11])
    race_traffic(case, everyone, affected, rng)
    case.end_phase(race=True)
    settle(case, affected[:2])

    # Precedence change moves the UL default ahead of QFI 1
    teid = first.teid_of(1)
    affected = [uplink(teid, first.ue, qfi=1), uplink(teid, first.ue, qfi=2), uplink(chosen[12], first.ue)] * 4
    modify(case, peers, first, update_pdrs=[dict(pdr_id=5, precedence=1)])
    race_traffic(case, everyone, affected, rng)
    case.end_phase(race=True)
    settle(case, affected[:3])

    # FAR and PDR changed together
    affected = [uplink(teid, first.ue, qfi=1), uplink(teid, first.ue, qfi=9), downlink(first.ue)] * 4
    modify(case, peers, first, update_fars=[FarSpec(1, FORW | DUPL, IF_SGI_LAN)],
           create_pdrs=[PdrSpec(13, 0, IF_ACCESS, 2, teid=teid, ue=first.ue, qfi=9)])
    race_traffic(case, everyone, affected, rng)
    case.end_phase(race=True)
    settle(case, affected[:3])

    # FAR only, written in place
    affected = [downlink(second.ue, tos=0xB8), downlink(second.ue), uplink(second.teid_of(1), second.ue, qfi=1)] * 4
    modify(case, peers, second, update_fars=[FarSpec(2, BUFF | NOCP, None)])
    race_traffic(case, everyone, affected, rng)
    case.end_phase(race=True)
    settle(case, affected[:3])

    # PDI replaced: EF becomes AF21
    affected = [downlink(second.ue, tos=0xB8), downlink(second.ue, tos=0x48), downlink(second.ue, tos=0x8A)] * 4
    modify(case, peers, second, update_pdrs=[dict(pdr_id=2, match=PdrSpec(2, 20, IF_CORE, 2, ue=second.ue,
                                                                          tos=AF21))])
    race_traffic(case, everyone, affected, rng)
    case.end_phase(race=True)
    settle(case, affected[:3])

    # New UE key on a session that had none
    affected = [downlink(bare_ue), downlink(bare_ue, tos=0xB8), uplink(bare_teid, bare_ue)] * 4
    assert (KIND_UE, bare_ue) not in case.mirror.keys
    modify(case, peers, bare, create_pdrs=[PdrSpec(2, 200, IF_CORE, 2, ue=bare_ue)])
    race_traffic(case, everyone, affected, rng)
    case.end_phase(race=True)
    settle(case, affected[:3])

    # Every TEID rule of one session removed, its DL rules kept
    teid = second.teid_of(1)
    affected = [uplink(teid, second.ue, qfi=1), uplink(teid, second.ue, qfi=2), uplink(teid, second.ue),
                downlink(second.ue, tos=0x48)] * 4
    modify(case, peers, second, remove_pdrs=[1, 3, 5])
    race_traffic(case, [first], affected, rng)
    case.end_phase(race=True)
    settle(case, affected[:4])

    # Head removed and a chosen TEID added in its place
    chosen_head = numbers.teid()
    teid = first.teid_of(1)
    affected = [uplink(teid, first.ue, qfi=9), uplink(teid, first.ue, qfi=1), uplink(chosen_head, first.ue, qfi=9)] * 4
    modify(case, peers, first, remove_pdrs=[13],
           create_pdrs=[PdrSpec(14, 0, IF_ACCESS, 1, choose=True, ue=first.ue, qfi=9, header_removal=True)],
           created={14: chosen_head})
    race_traffic(case, [first], affected, rng)
    case.end_phase(race=True)
    settle(case, affected[:3])

    # An Update PDR without Precedence keeps the rule's place: the UL default at precedence 1 stays
    # ahead of QFI 1 at 10, which bit 4 of the kept value would reverse
    modify(case, peers, first, update_pdrs=[dict(pdr_id=5, far_id=2)])
    case.end_phase()
    settle(case, [uplink(teid, first.ue, qfi=1), uplink(teid, first.ue, qfi=2), uplink(teid, first.ue, qfi=9)])
    return case


# capacity

FILL_SESSIONS = 224
CROWD_FIRST = 100


def capacity_session(numbers, rng, teid, rules, far_count, up_seid=None):
    """Pairs of UL and DL rules, the two defaults last. FAR 3 buffers the DL default."""
    ue = numbers.ue()
    pairs = rules // 2
    precedences = rng.sample(range(100, 4000), rules)
    pdrs = []
    for position in range(pairs):
        default = position == pairs - 1
        pdrs.append(PdrSpec(1 + 2 * position, 9000 if default else precedences[2 * position], IF_ACCESS,
                            1 + position % 2 * 3, teid=teid, ue=ue, qfi=None if default else position + 1,
                            header_removal=True))
        pdrs.append(PdrSpec(2 + 2 * position, 9001 if default else precedences[2 * position + 1], IF_CORE,
                            3 if default else 4 + position % (far_count - 3), ue=ue,
                            tos=None if default else (0x20 + 8 * (position % 8), 0xFC)))
    fars = [FarSpec(1, FORW, IF_CORE), FarSpec(2, FORW, IF_ACCESS, header_creation=(numbers.teid(), GNB)),
            FarSpec(3, BUFF | NOCP)]
    fars += [FarSpec(k, rng.choice([FORW, FORW | DUPL, DROP]), IF_ACCESS) for k in range(4, far_count + 1)]
    return Session(numbers, pdrs, fars, ue=ue, up_seid=up_seid)


def case_capacity():
    case = Case("capacity")
    rng = random.Random(0xA5)

    # Crowded TEIDs and SEIDs: more than their candidate buckets hold, so the stashes take the rest.
    # The TEIDs of sessions from CROWD_FIRST on fill their buckets and all eight key stash entries, and
    # one more is kept for the end. Three SEIDs go to the SEID stash, each with bit 41 set.
    colliding_teids, key_buckets = hashing.crowding_keys(KIND_TEID, rng.getrandbits(32), 9, rng)
    colliding_seids, seid_buckets = hashing.crowding_seids(rng.getrandbits(64), 3, rng, set_bits=1 << 41)
    assert len(seid_buckets) == 4 and CROWD_FIRST + len(colliding_teids) - 1 <= FILL_SESSIONS - 4
    assert 20 < 16 + len(colliding_seids) <= 30
    spare_teid = colliding_teids[-1]

    def keep_key(kind, value):
        return not key_buckets & set(enumerate(hashing.key_rows(kind, value)))

    def keep_seid(value):
        return not seid_buckets & set(enumerate(hashing.seid_rows(value)))

    numbers = Numbers(rng, keep_key, keep_seid)
    for value in colliding_teids + colliding_seids:
        numbers.take(value)
    peers = Peers(sequence=0x040000)

    # FILL_SESSIONS sessions share out 1,792 records and 960 FARs
    rules = 1792 // FILL_SESSIONS
    assert rules % 2 == 0 and 1792 % FILL_SESSIONS == 0
    sessions = []
    for number in range(FILL_SESSIONS):
        crowd = number - CROWD_FIRST
        teid = colliding_teids[crowd] if 0 <= crowd < len(colliding_teids) - 1 else numbers.teid()
        up_seid = colliding_seids[number - 16] if 16 <= number < 16 + len(colliding_seids) else None
        far_count = 960 // FILL_SESSIONS + (number < 960 % FILL_SESSIONS)
        sessions.append(capacity_session(numbers, rng, teid, rules, far_count, up_seid))
    for session in sessions[:FILL_SESSIONS // 2]:
        establish(case, peers, session)
    case.end_phase()
    for session in sessions[FILL_SESSIONS // 2:]:
        establish(case, peers, session)
    case.end_phase()
    mirror = case.mirror
    assert mirror.pdr_used() == 1792 and mirror.far_used() == 960
    assert len(mirror.key_table.stash) == 8 and len(mirror.seid_table.stash) == 3

    def traffic(session):
        teid = session.teid_of(1)
        return [uplink(teid, session.ue, qfi=rng.randrange(1, 16)), downlink(session.ue),
                downlink(session.ue, tos=0x20 + 8 * rng.randrange(8))]

    for session in sessions:
        for descriptor in traffic(session):
            case.check(descriptor, HIT)
    case.end_phase()

    # Buffer to forward on the colliding-SEID sessions and four others, in place
    paged = sessions[16:16 + len(colliding_seids)] + sessions[-4:]
    for session in paged:
        modify(case, peers, session, update_fars=[FarSpec(3, FORW, IF_ACCESS, header_creation=(numbers.teid(), GNB))])
    case.end_phase()
    for session in paged:
        case.check(downlink(session.ue), HIT)
    for session in sessions[30:34]:
        case.check(downlink(session.ue), HIT)
    case.end_phase()

    # Refused Establishment, a ninth rule refused with its FAR update, a refused FAR, an applied swap
    newcomer_teid = numbers.teid()
    newcomer_ue = numbers.ue()
    newcomer = Session(numbers, [PdrSpec(1, 10, IF_ACCESS, 1, teid=newcomer_teid, ue=newcomer_ue),
                                 PdrSpec(2, 20, IF_CORE, 2, ue=newcomer_ue)],
                       [FarSpec(1, FORW, IF_CORE), FarSpec(2, FORW, IF_ACCESS)], ue=newcomer_ue)
    establish(case, peers, newcomer)
    grower = sessions[50]
    grower_teid = numbers.teid()
    modify(case, peers, grower, update_fars=[FarSpec(1, DROP, None)],
           create_pdrs=[PdrSpec(40, 1, IF_ACCESS, 1, teid=grower_teid, ue=grower.ue)])
    swapper = sessions[51]
    swapper_teid = numbers.teid()
    modify(case, peers, swapper, remove_pdrs=[rules - 1],
           create_pdrs=[PdrSpec(41, 1, IF_ACCESS, 2, teid=swapper_teid, ue=swapper.ue)])
    grower_far_only = sessions[52]
    extra_far = len(grower_far_only.fars) + 1
    modify(case, peers, grower_far_only, create_fars=[FarSpec(extra_far, FORW, IF_CORE)],
           update_pdrs=[dict(pdr_id=rules, far_id=extra_far)])
    case.end_phase()
    case.check(uplink(newcomer_teid, newcomer_ue), NO_SESSION)
    case.check(downlink(newcomer_ue), NO_SESSION)
    case.check(uplink(grower.teid_of(1), grower.ue, qfi=1), HIT)
    case.check(uplink(grower_teid, grower.ue), NO_SESSION)
    case.check(uplink(swapper_teid, swapper.ue), (HIT, 41))
    case.check(uplink(swapper.teid_of(1), swapper.ue, qfi=1), HIT)
    case.check(uplink(swapper.teid_of(1), swapper.ue), NO_RULE)
    case.check(downlink(grower_far_only.ue), (HIT, rules))
    case.end_phase()

    # A colliding-SEID session leaves, and the newcomer takes its index
    leaver = sessions[20]
    delete(case, peers, leaver)
    establish(case, peers, newcomer)
    case.end_phase()
    case.check(uplink(leaver.teid_of(1), leaver.ue, qfi=1), NO_SESSION)
    case.check(downlink(leaver.ue), NO_SESSION)
    case.check(uplink(newcomer_teid, newcomer_ue), (HIT, 1))
    case.check(downlink(newcomer_ue), (HIT, 2))
    for session in paged:
        if session is not leaver:
            case.check(downlink(session.ue), HIT)
    case.end_phase()
    assert mirror.by_seid[newcomer.up_seid].index == 20

    # The session whose TEID sits in key stash entry 6 leaves, and the spare crowded TEID takes that
    # entry. The TEID in entry 7 must stay.
    held = {entry: key for key, entry in mirror.key_table.stash.items()}
    mover_teid = held[6][1]
    mover = next(session for session in sessions if session.teid_of(1) == mover_teid)
    arrival_ue = numbers.ue()
    arrival = Session(numbers, [PdrSpec(1, 10, IF_ACCESS, 1, teid=spare_teid, ue=arrival_ue),
                                PdrSpec(2, 20, IF_CORE, 2, ue=arrival_ue)],
                      [FarSpec(1, FORW, IF_CORE), FarSpec(2, FORW, IF_ACCESS)], ue=arrival_ue)
    delete(case, peers, mover)
    establish(case, peers, arrival)
    case.end_phase()
    assert mirror.key_table.stash[(KIND_TEID, spare_teid)] == 6 and 7 in held
    case.check(uplink(spare_teid, arrival_ue), (HIT, 1))
    case.check(downlink(arrival_ue), (HIT, 2))
    case.check(uplink(mover_teid, mover.ue, qfi=1), NO_SESSION)
    for session in sessions[CROWD_FIRST:CROWD_FIRST + len(colliding_teids) - 1]:
        if session is not mover:
            case.check(uplink(session.teid_of(1), session.ue, qfi=1), HIT)
    case.end_phase()
    return case


# protocol

def patch_length(frame, offset, extra):
    """Add extra to the IE length at offset, leaving the PFCP header as it is."""
    length = int.from_bytes(frame[offset + 2:offset + 4], "big") + extra
    return frame[:offset + 2] + length.to_bytes(2, "big") + frame[offset + 4:]


def case_protocol():
    case = Case("protocol")
    rng = random.Random(0xA6)
    numbers = Numbers(rng)
    peers = Peers(sequence=0xFFFFF0)

    # Retransmitted Establishment: the second commit finds its UP F-SEID
    case.send(peers.heartbeat())
    alpha = template(numbers)
    sequence, request = establish(case, peers, alpha)
    case.send(request)
    case.send(peers.establishment_response(sequence, alpha.cp_seid, alpha.up_seid))
    beta = template(numbers, actions=(FORW | DUPL, FORW, DROP))
    establish(case, peers, beta)
    case.end_phase()
    for session in (alpha, beta):
        for descriptor, pdr_id in template_traffic(session):
            case.check(descriptor, (HIT, pdr_id))
    case.end_phase()
    assert index_of(case, alpha) == 0 and index_of(case, beta) == 1

    # Retransmitted Modification after its commit: dropped whole, so one Remove clears its Creates
    extra_teid = numbers.teid()
    extra = PdrSpec(7, 5, IF_ACCESS, 4, teid=extra_teid, ue=alpha.ue, qfi=4)
    sequence, request = modify(case, peers, alpha, create_pdrs=[extra], create_fars=[FarSpec(4, FORW, IF_SGI_LAN)])
    case.send(request)
    case.send(peers.modification_response(sequence, alpha.cp_seid))
    case.end_phase()
    case.check(uplink(extra_teid, alpha.ue, qfi=4), (HIT, 7))
    case.check(uplink(extra_teid, alpha.ue, qfi=1), NO_RULE)
    case.end_phase()
    # A rule left without its FAR is a hit for the host
    modify(case, peers, alpha, remove_fars=[4])
    case.end_phase()
    case.check(uplink(extra_teid, alpha.ue, qfi=4), (HIT, 7))
    case.end_phase()
    modify(case, peers, alpha, remove_pdrs=[7])
    case.end_phase()
    case.check(uplink(extra_teid, alpha.ue, qfi=4), NO_SESSION)
    case.check(uplink(alpha.teid_of(1), alpha.ue, qfi=4), (HIT, 5))
    case.end_phase()

    # Pipelined Modifications: in order on alpha, responses swapped on beta
    first_sequence, first = peers.modification(
        alpha.up_seid, create_pdrs=[PdrSpec(8, 5, IF_ACCESS, 3, teid=alpha.teid_of(1), ue=alpha.ue, qfi=6)])
    second_sequence, second = peers.modification(alpha.up_seid, update_pdrs=[dict(pdr_id=8, precedence=55)])
    third_sequence, third = peers.modification(beta.up_seid, update_fars=[FarSpec(1, DROP, None)])
    fourth_sequence, fourth = peers.modification(beta.up_seid, update_fars=[FarSpec(1, FORW | DUPL, IF_SGI_LAN)])
    for frame in (first, second, third, fourth):
        case.send(frame)
    case.send(peers.modification_response(first_sequence, alpha.cp_seid))
    case.send(peers.modification_response(second_sequence, alpha.cp_seid))
    case.send(peers.modification_response(fourth_sequence, beta.cp_seid))
    case.send(peers.modification_response(third_sequence, beta.cp_seid))
    case.end_phase()
    case.check(uplink(alpha.teid_of(1), alpha.ue, qfi=6), (HIT, 5))
    case.check(uplink(alpha.teid_of(1), alpha.ue, qfi=6)._replace(src_ipv4=SERVER), NO_RULE)
    case.check(uplink(beta.teid_of(1), beta.ue, qfi=1), (HIT, 1))
    case.end_phase()
    modify(case, peers, alpha, update_pdrs=[dict(pdr_id=8, precedence=15)])
    case.end_phase()
    case.check(uplink(alpha.teid_of(1), alpha.ue, qfi=6), (HIT, 8))
    case.end_phase()

    # Rejected requests leave the mirror as it was and use no session index
    gamma = template(numbers)
    modify(case, peers, alpha, remove_pdrs=[1, 2], cause=pfcp.CAUSE_REJECTED)
    establish(case, peers, gamma, cause=pfcp.CAUSE_REJECTED)
    case.end_phase()
    case.check(uplink(alpha.teid_of(1), alpha.ue, qfi=1), (HIT, 1))
    case.check(downlink(alpha.ue, tos=0xB8), (HIT, 2))
    case.check(uplink(gamma.teid_of(1), gamma.ue, qfi=1), NO_SESSION)
    case.end_phase()

    # Five requests pending: the fifth finds the table full and its response no entry
    pending = [
        peers.modification(alpha.up_seid, update_fars=[FarSpec(1, FORW | DUPL, IF_CORE)]),
        peers.modification(beta.up_seid, update_fars=[FarSpec(3, FORW, IF_SGI_LAN)]),
        peers.modification(alpha.up_seid, create_pdrs=[PdrSpec(9, 25, IF_CORE, 3, ue=alpha.ue, tos=(0x60, 0xE0))]),
        peers.establishment(gamma.cp_seid, list(gamma.pdrs.values()), list(gamma.fars.values())),
        peers.modification(beta.up_seid, update_fars=[FarSpec(2, DROP, None)]),
    ]
    for _, frame in pending:
        case.send(frame)
    cp_seids = [alpha.cp_seid, beta.cp_seid, alpha.cp_seid, gamma.cp_seid, beta.cp_seid]
    for (sequence, frame), cp_seid in zip(pending, cp_seids):
        if frame[1] == pfcp.ESTABLISHMENT_REQUEST:
            case.send(peers.establishment_response(sequence, cp_seid, gamma.up_seid))
        else:
            case.send(peers.modification_response(sequence, cp_seid))
    case.end_phase()
    case.check(uplink(alpha.teid_of(1), alpha.ue, qfi=1), (HIT, 1))
    case.check(downlink(beta.ue, tos=0x8A), (HIT, 4))
    case.check(downlink(alpha.ue, tos=0x7F), (HIT, 9))
    case.check(uplink(gamma.teid_of(1), gamma.ue, qfi=2), (HIT, 3))
    case.check(downlink(beta.ue), (HIT, 6))
    case.end_phase()
    assert index_of(case, gamma) == 2

    # ToS classes: EF, AF41 and 0x60/0xE0 are held, 13 more over two sessions fill the table, the next sets host check
    values = [v for v in range(0x04, 0x100, 0x04) if v not in (0xB8, 0x88) and (v & 0xE0) != 0x60]
    classes = [(v, 0xFC) for v in rng.sample(values, 13)]
    tos_sessions = []
    for held in (classes[:7], classes[7:]):
        tos_ue = numbers.ue()
        tos_rules = [PdrSpec(1, 1, IF_ACCESS, 1, teid=numbers.teid(), ue=tos_ue)]
        tos_rules += [PdrSpec(2 + k, 10 + k, IF_CORE, 1, ue=tos_ue, tos=pair) for k, pair in enumerate(held)]
        tos_sessions.append(Session(numbers, tos_rules, [FarSpec(1, FORW, IF_ACCESS)], ue=tos_ue))
        establish(case, peers, tos_sessions[-1])
    case.end_phase()
    assert len(case.mirror.tos_classes) == 16
    first_tos, second_tos = tos_sessions
    overflow = (0x01, 0x03)
    modify(case, peers, second_tos, create_pdrs=[PdrSpec(20, 50, IF_CORE, 1, ue=second_tos.ue, tos=overflow)])
    case.end_phase()
    case.check(downlink(alpha.ue, tos=0xBA), (HIT, 2))
    case.check(downlink(alpha.ue, tos=0xBC), (HIT, 6))
    case.check(downlink(first_tos.ue, tos=classes[5][0] | 0x02), (HIT, 7))
    case.check(downlink(second_tos.ue, tos=0x00), (HIT, 20))
    case.check(downlink(second_tos.ue, tos=0x01), (HIT, 20))
    case.end_phase()

    # A class freed by Remove PDR is taken by the next PDR that needs one
    modify(case, peers, first_tos, remove_pdrs=[2])
    case.end_phase()
    modify(case, peers, first_tos, create_pdrs=[PdrSpec(21, 40, IF_CORE, 1, ue=first_tos.ue, tos=overflow)])
    case.end_phase()
    case.check(downlink(first_tos.ue, tos=0x01), (HIT, 21))
    spare = next(t for t in range(256) if t & 0x03 == 0x01 and t & 0xFC not in [v for v, _ in classes] and t > 1)
    case.check(downlink(first_tos.ue, tos=spare), (HIT, 21))
    case.check(downlink(second_tos.ue, tos=0x00), (HIT, 20))
    case.check(downlink(second_tos.ue, tos=classes[0][0]), (HIT, 20))
    case.check(downlink(first_tos.ue, tos=classes[0][0]), NO_RULE)
    case.end_phase()

    # A ninth rule is refused together with its FAR update, and the eight rules answer as before
    assert len(case.mirror.by_seid[alpha.up_seid].pdrs) == 8
    ninth_teid = numbers.teid()
    modify(case, peers, alpha, update_fars=[FarSpec(1, DROP, None)],
           create_pdrs=[PdrSpec(30, 2, IF_ACCESS, 1, teid=ninth_teid, ue=alpha.ue)])
    case.end_phase()
    case.check(uplink(ninth_teid, alpha.ue), NO_SESSION)
    case.check(uplink(alpha.teid_of(1), alpha.ue, qfi=1), (HIT, 1))
    case.check(downlink(alpha.ue, tos=0x7F), (HIT, 9))
    case.end_phase()

    # Malformed, truncated and skipped messages, then a good one on the same sequence number
    modify(case, peers, alpha, remove_pdrs=[9])
    sequence, request = peers.modification(
        alpha.up_seid, create_pdrs=[PdrSpec(10, 3, IF_ACCESS, 1, teid=numbers.teid(), ue=alpha.ue)])
    case.send(patch_length(request, 16, 200))
    case.send(peers.modification_response(sequence, alpha.cp_seid))
    sequence, request = peers.modification(
        alpha.up_seid, create_pdrs=[PdrSpec(11, 3, IF_ACCESS, 1, teid=numbers.teid(), ue=alpha.ue)])
    case.send(patch_length(request, 34, 4))
    case.send(peers.modification_response(sequence, alpha.cp_seid))
    case.send(peers.heartbeat())
    sequence, request = peers.modification(alpha.up_seid, update_fars=[FarSpec(2, DROP, None)],
                                           update_pdrs=[dict(pdr_id=1, precedence=70)])
    case.send(request, keep=len(request) - 13)
    case.send(peers.modification_response(sequence, alpha.cp_seid))
    case.send(peers.heartbeat())
    sequence, request = peers.modification(alpha.up_seid, update_fars=[FarSpec(2, FORW | DUPL, IF_ACCESS)],
                                           sequence=sequence)
    case.send(request)
    case.send(peers.modification_response(sequence, alpha.cp_seid))
    case.end_phase()
    assert sum("malformed" in line for line in case.mirror.log) == 2
    assert sum("truncated" in line for line in case.mirror.log) == 1
    case.check(uplink(alpha.teid_of(1), alpha.ue, qfi=1), (HIT, 1))
    case.check(downlink(alpha.ue, tos=0xB8), (HIT, 2))
    case.check(downlink(alpha.ue), (HIT, 6))
    case.end_phase()

    # Messages sharing a packet, a vendor IE to skip, a bad message followed by a good one
    vendor = pfcp.enterprise_ie(0x0123, 32473, bytes(range(7)))
    shared_teid = numbers.teid()
    first_sequence, first = peers.modification(alpha.up_seid, create_pdrs=[
        PdrSpec(12, 4, IF_ACCESS, 1, teid=shared_teid, ue=alpha.ue, qfi=11, vendor=vendor)])
    second_sequence, second = peers.modification(
        beta.up_seid, update_fars=[FarSpec(2, FORW | DUPL, IF_ACCESS, action_octets=1)])
    case.send(first + second)
    case.send(peers.modification_response(first_sequence, alpha.cp_seid)
              + peers.modification_response(second_sequence, beta.cp_seid))
    bad_sequence, bad = peers.modification(
        alpha.up_seid, create_pdrs=[PdrSpec(13, 3, IF_ACCESS, 1, teid=numbers.teid(), ue=alpha.ue)])
    good_sequence, good = peers.modification(alpha.up_seid, update_fars=[FarSpec(3, DROP, None)])
    case.send(patch_length(bad, 16, 20) + good)
    case.send(peers.modification_response(bad_sequence, alpha.cp_seid)
              + peers.modification_response(good_sequence, alpha.cp_seid))
    cut_sequence, cut = peers.modification(alpha.up_seid, remove_pdrs=[1, 2, 3, 4, 5, 6])
    case.send(peers.heartbeat() + cut[:-3])
    case.send(peers.modification_response(cut_sequence, alpha.cp_seid))
    case.end_phase()
    case.check(uplink(shared_teid, alpha.ue, qfi=11), (HIT, 12))
    case.check(downlink(beta.ue), (HIT, 6))
    case.check(downlink(alpha.ue, tos=0x8A), (HIT, 4))
    case.check(uplink(alpha.teid_of(1), alpha.ue, qfi=1), (HIT, 1))
    case.end_phase()

    # Deletion, and the index goes to the next Establishment
    delete(case, peers, beta)
    case.end_phase()
    case.check(uplink(beta.teid_of(1), beta.ue, qfi=1), NO_SESSION)
    case.check(downlink(beta.ue), NO_SESSION)
    case.end_phase()
    delta = template(numbers)
    establish(case, peers, delta)
    case.end_phase()
    case.check(uplink(delta.teid_of(1), delta.ue, qfi=1), (HIT, 1))
    case.end_phase()
    assert index_of(case, delta) == 1

    # A committed Modification whose response was lost after the tap comes again after a later one,
    # with the UPF's stored response: it is a retransmission and must not undo the later message
    added = PdrSpec(40, 12, IF_ACCESS, 1, teid=delta.teid_of(1), ue=delta.ue, qfi=9)
    first_sequence, first = modify(case, peers, delta, update_fars=[FarSpec(1, DROP, None)], create_pdrs=[added])
    modify(case, peers, delta, update_fars=[FarSpec(1, FORW | DUPL, IF_SGI_LAN)], remove_pdrs=[40])
    case.send(first)
    case.send(peers.modification_response(first_sequence, delta.cp_seid))
    case.end_phase()
    assert "retransmission: sequence %d committed" % first_sequence in case.mirror.log
    case.check(uplink(delta.teid_of(1), delta.ue, qfi=1), (HIT, 1))
    case.check(uplink(delta.teid_of(1), delta.ue, qfi=9), (HIT, 5))
    case.end_phase()

    # The committed sequence number is forgotten once it falls 2**22 behind the newest request, so a
    # session left alone while the SMF's numbers run on more than half their range still takes a new one
    jump = 3 << 20
    for session in (alpha, gamma, alpha):
        peers.sequence = (peers.sequence + jump) & 0xFFFFFF
        modify(case, peers, session, update_fars=[FarSpec(3, FORW, IF_SGI_LAN)])
    modify(case, peers, delta, update_fars=[FarSpec(1, FORW, IF_CORE)])
    case.end_phase()
    case.check(uplink(delta.teid_of(1), delta.ue, qfi=1), (HIT, 1))
    case.check(downlink(gamma.ue, tos=0x8A), (HIT, 4))
    case.end_phase()

    # Five Deletions before the first response: every one applies, whatever the order of the
    # responses, and the UPF may then give the last SEID to a new session
    doomed = [template(numbers) for _ in range(5)]
    for session in doomed:
        establish(case, peers, session)
    case.end_phase()
    requests = [peers.deletion(session.up_seid) for session in doomed]
    for _, frame in requests:
        case.send(frame)
    for position in (1, 4, 0, 3, 2):
        case.send(peers.deletion_response(requests[position][0], doomed[position].cp_seid))
    case.end_phase()
    for session in doomed:
        case.check(uplink(session.teid_of(1), session.ue, qfi=1), NO_SESSION)
    case.end_phase()
    heir = template(numbers)
    heir.up_seid = doomed[4].up_seid
    establish(case, peers, heir)
    case.end_phase()
    case.check(uplink(heir.teid_of(1), heir.ue, qfi=1), (HIT, 1))
    case.check(uplink(doomed[4].teid_of(1), doomed[4].ue, qfi=1), NO_SESSION)
    case.end_phase()

    # A retransmission more than 2**22 requests after its commit is taken as new and applied again
    late_sequence, late = modify(case, peers, heir, update_fars=[FarSpec(1, DROP, None)])
    modify(case, peers, heir, update_fars=[FarSpec(1, FORW, IF_CORE)])
    for _ in range(2):
        peers.sequence = (peers.sequence + (1 << 21) + 8) & 0xFFFFFF
        modify(case, peers, alpha, update_fars=[FarSpec(3, FORW, IF_SGI_LAN)])
    case.send(late)
    case.send(peers.modification_response(late_sequence, heir.cp_seid))
    case.end_phase()
    case.check(uplink(heir.teid_of(1), heir.ue, qfi=1), (HIT, 1))
    case.end_phase()

    # Sessions past index 256 and 512 keep their last commit in the second and third part of their
    # spare record
    indices = list(case.mirror.free_sessions)
    small = []
    for _ in range(indices.index(519) + 1):
        session = Session(numbers, [PdrSpec(1, 10, IF_ACCESS, 1, teid=numbers.teid())], [FarSpec(1, FORW, IF_CORE)])
        establish(case, peers, session)
        small.append(session)
        if len(small) % 64 == 0:
            case.end_phase()
    case.end_phase()
    far = [s for s in small if index_of(case, s) in (300, 519)]
    assert len(far) == 2
    for session in far:
        first_sequence, first = modify(case, peers, session, update_fars=[FarSpec(1, DROP, None)])
        modify(case, peers, session, update_fars=[FarSpec(1, FORW | DUPL, IF_SGI_LAN)])
        case.send(first)
        case.send(peers.modification_response(first_sequence, session.cp_seid))
    case.end_phase()
    for session in far + small[:2]:
        case.check(uplink(session.teid_of(1), 0), (HIT, 1))
    case.end_phase()

    # UE address after a message. A CHV4 answered with another address leaves the session on the
    # address of its unwritten rule, and the first address in operation order wins among written ones
    kept_ue, offered_ue = numbers.ue(), numbers.ue()
    keeper = Session(numbers, [PdrSpec(1, 10, IF_CORE, 1, ue=kept_ue)], [FarSpec(1, FORW, IF_ACCESS)], ue=kept_ue)
    old_ue, first_ue, later_ue = numbers.ue(), numbers.ue(), numbers.ue()
    mover = Session(numbers, [PdrSpec(1, 10, IF_CORE, 1, ue=old_ue), PdrSpec(2, 20, IF_CORE, 1, ue=old_ue, tos=EF)],
                    [FarSpec(1, FORW, IF_ACCESS)], ue=old_ue)
    for session in (keeper, mover):
        establish(case, peers, session)
    case.end_phase()
    modify(case, peers, keeper, create_pdrs=[PdrSpec(2, 20, IF_SGI_LAN, 1, choose_ue=True)],
           created={2: (None, offered_ue)})
    modify(case, peers, mover, create_pdrs=[PdrSpec(3, 5, IF_SGI_LAN, 1, ue=first_ue)],
           update_pdrs=[dict(pdr_id=p, match=PdrSpec(p, 0, IF_CORE, 1, ue=later_ue)) for p in (1, 2)])
    case.end_phase()
    case.check(downlink(kept_ue), (HIT, 1, 0))
    case.check(downlink(offered_ue), NO_SESSION)
    case.check(downlink(kept_ue, src_if=IF_SGI_LAN), (HIT, 2, 1))
    case.check(downlink(first_ue, src_if=IF_SGI_LAN), (HIT, 3, 0))
    case.check(downlink(first_ue), (HIT, 1, 1))
    case.check(downlink(later_ue), NO_SESSION)
    case.check(downlink(old_ue), NO_SESSION)
    case.end_phase()

    # CHOOSE F-TEID and CHV4 left without a Created PDR value: not compared, host check
    owed_ue = numbers.ue()
    owed = Session(numbers, [PdrSpec(1, 10, IF_ACCESS, 1, choose=True, ue=owed_ue, qfi=1),
                             PdrSpec(2, 20, IF_CORE, 1, choose_ue=True)], [FarSpec(1, FORW, IF_CORE)], ue=owed_ue)
    owed.created = {}
    establish(case, peers, owed)
    case.end_phase()
    case.check(Descriptor(IF_ACCESS, 0, 1, 1, 0, 0, owed_ue, owed_ue), (HIT, 1, 1))
    case.check(downlink(owed_ue), (HIT, 2, 1))
    case.end_phase()

    # A FAR ID that rules name and the session lacks is not one of its 8 FARs, and the FAR's creation
    # binds the rule and clears its host check
    bound_teid = numbers.teid()
    binder = Session(numbers, [PdrSpec(1, 10, IF_ACCESS, 1, teid=bound_teid),
                               PdrSpec(2, 5, IF_ACCESS, 9, teid=bound_teid, qfi=2)],
                     [FarSpec(k, FORW, IF_CORE) for k in range(1, 8)])
    establish(case, peers, binder)
    case.end_phase()
    case.check(uplink(bound_teid, 0, qfi=2), (HIT, 2, 1))
    case.end_phase()
    modify(case, peers, binder, create_fars=[FarSpec(10, FORW, IF_CORE)],
           create_pdrs=[PdrSpec(3, 7, IF_ACCESS, 10, teid=bound_teid, qfi=3)])
    case.end_phase()
    case.check(uplink(bound_teid, 0, qfi=3), (HIT, 3, 0))
    case.check(uplink(bound_teid, 0, qfi=2), (HIT, 2, 1))
    case.end_phase()
    modify(case, peers, binder, create_fars=[FarSpec(9, FORW | DUPL, IF_SGI_LAN)])
    case.end_phase()
    case.check(uplink(bound_teid, 0, qfi=2), (HIT, 2, 1))
    case.end_phase()
    modify(case, peers, binder, create_fars=[FarSpec(9, FORW | DUPL, IF_SGI_LAN)], remove_fars=[10])
    case.end_phase()
    case.check(uplink(bound_teid, 0, qfi=2), (HIT, 2, 0))
    case.check(uplink(bound_teid, 0, qfi=3), (HIT, 3, 1))
    case.end_phase()

    # The UE key leaves with the last rule on it, and a later address doesn't bring it back
    gone_ue, next_ue = numbers.ue(), numbers.ue()
    kept_teid = numbers.teid()
    dropper = Session(numbers, [PdrSpec(1, 10, IF_CORE, 1, ue=gone_ue),
                                PdrSpec(2, 20, IF_ACCESS, 1, teid=kept_teid)],
                      [FarSpec(1, FORW, IF_CORE)], ue=gone_ue)
    establish(case, peers, dropper)
    case.end_phase()
    case.check(downlink(gone_ue), (HIT, 1, 0))
    case.end_phase()
    modify(case, peers, dropper, remove_pdrs=[1])
    case.end_phase()
    case.check(downlink(gone_ue), NO_SESSION)
    case.check(uplink(kept_teid, 0), (HIT, 2, 0))
    case.end_phase()
    modify(case, peers, dropper, create_pdrs=[PdrSpec(3, 5, IF_CORE, 1, ue=next_ue)])
    case.end_phase()
    case.check(downlink(next_ue), (HIT, 3, 0))
    case.check(downlink(gone_ue), NO_SESSION)
    case.end_phase()

    # FARs changed together with another rule move to fresh rows, and the rules that use them
    # follow although the message leaves those rules and their links alone. With eight FARs and
    # absent ones beside them, the commit's FAR table holds nine or ten entries.
    for absent_ids in ((None,) * 7 + (20,), (21,) + (None,) * 7, (None,) * 6 + (22, 23)):
        teids = [numbers.teid() for _ in range(8)]
        rules = [PdrSpec(k, 100 * k, IF_ACCESS, absent_ids[k - 1] or k, teid=teids[k - 1]) for k in range(1, 9)]
        spread = Session(numbers, rules, [FarSpec(k, FORW, IF_CORE) for k in range(1, 9)])
        establish(case, peers, spread)
        case.end_phase()
        changed = 2 if absent_ids[0] else 1
        modify(case, peers, spread, update_fars=[FarSpec(k, BUFF | NOCP, IF_SGI_LAN) for k in range(1, 9)],
               update_pdrs=[dict(pdr_id=changed, precedence=100 * changed + 50)])
        case.end_phase()
        for k in range(1, 9):
            case.check(uplink(teids[k - 1], 0), (HIT, k, int(absent_ids[k - 1] is not None)))
        case.end_phase()

        # Then the FARs alone, written in place, and a new session whose FARs take the rows at
        # the head of the free chain: the first session's rows must not be among them
        modify(case, peers, spread, update_fars=[FarSpec(k, FORW | DUPL, IF_CORE) for k in range(1, 9)])
        taker_teid = numbers.teid()
        taker = Session(numbers, [PdrSpec(1, 10, IF_ACCESS, 1, teid=taker_teid)],
                        [FarSpec(k, DROP, IF_ACCESS) for k in range(1, 9)])
        establish(case, peers, taker)
        case.end_phase()
        for k in range(1, 9):
            case.check(uplink(teids[k - 1], 0), (HIT, k, int(absent_ids[k - 1] is not None)))
        case.check(uplink(taker_teid, 0), (HIT, 1, 0))
        case.end_phase()
    return case


# reuse

def case_reuse():
    case = Case("reuse")
    rng = random.Random(0xA7)
    numbers = Numbers(rng)
    peers = Peers(sequence=0x050000)
    generation = [0]

    def fresh(ue=None, teid=None):
        generation[0] += 1
        base = 100 * generation[0]
        session = template(numbers, base=base, ue=ue, teid=teid,
                           actions=tuple(rng.choice([FORW, FORW | DUPL, DROP, BUFF | NOCP]) for _ in range(3)))
        session.base = base
        return session

    def traffic(session):
        return [d for d, _ in template_traffic(session, session.base)]

    live = [fresh() for _ in range(4)]
    for session in live:
        establish(case, peers, session)
    case.end_phase()
    settle(case, [d for s in live for d in traffic(s)])
    gone = []

    # Each round deletes a session or establishes one on the freed index, under traffic
    for round_number in range(16):
        if round_number % 2 == 0:
            victim = live.pop(rng.randrange(len(live)))
            victim_index = index_of(case, victim)
            delete(case, peers, victim)
            gone.append(victim)
            focus = traffic(victim)
        else:
            # Alternate between the departed session's UE address and TEID, and new ones
            previous = gone[-1]
            if round_number % 4 == 1:
                newcomer = fresh(ue=previous.ue)
            else:
                newcomer = fresh(teid=previous.teid_of(previous.base + 1))
            establish(case, peers, newcomer)
            live.append(newcomer)
            focus = traffic(newcomer) + traffic(previous)
        others = [d for s in live for d in traffic(s)] + [d for s in gone[-3:] for d in traffic(s)]
        picks = focus * 2 + [rng.choice(others) for _ in range(24)]
        rng.shuffle(picks)
        for descriptor in picks:
            case.check(descriptor)
        case.end_phase(race=True)
        if round_number % 2 == 1:
            assert index_of(case, newcomer) == victim_index
        settle(case, focus + [rng.choice(others) for _ in range(8)])

    # Records freed by the deletions are taken by a list grown to the limit of eight
    big = live[0]
    rules = [PdrSpec(big.base + 50 + k, 15 + 10 * k, IF_ACCESS, big.base + 1, teid=big.teid_of(big.base + 1),
                     ue=big.ue, qfi=10 + k) for k in range(2)]
    modify(case, peers, big, create_pdrs=rules)
    picks = [uplink(big.teid_of(big.base + 1), big.ue, qfi=10 + k) for k in range(2)]
    picks += [uplink(big.teid_of(big.base + 1), big.ue, qfi=k) for k in (1, 2, 3)]
    picks += [d for s in live for d in traffic(s)]
    for descriptor in picks:
        case.check(descriptor)
    case.end_phase(race=True)
    settle(case, picks)
    return case


# Messages refused by the model, per case
REFUSED = {"capacity": 3, "protocol": 2}


def main():
    root = sys.argv[1] if len(sys.argv) > 1 else os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")
    for build in CASES:
        case = build()
        log = case.mirror.log
        refused = sum(line.startswith("refused") for line in log)
        assert refused == REFUSED.get(case.name, 0), "%s: %d messages refused" % (case.name, refused)
        assert not any("taken over" in line for line in log), "%s: a key changes session" % case.name
        case.write(root)
        print("%-12s phases %3d  packets %4d  beats %6d  descriptors %5d" % (
            case.name, case.phase, case.packets, len(case.n4), len(case.desc)))


CASES = [case_basic, case_workload, case_uncontended, case_race, case_capacity, case_protocol, case_reuse]

if __name__ == "__main__":
    main()
