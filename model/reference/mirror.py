# The rule mirror as the update engine must keep it, one commit at a time in response order

from collections import deque

from . import hashing
from . import pfcp

SESSIONS = 768
PDR_RECORDS = 2048
FAR_ROWS = 1024
RESERVE_PDR = 256
RESERVE_FAR = 64
RESERVE_TRANSACTIONS = 4
SEQUENCE_BITS = 24
SEQUENCE_STALE = 1 << 22
TOS_CLASSES = 16
STASH_ENTRIES = 8
CUCKOO_MOVES = 16
TXN_RECORDS = RESERVE_PDR // RESERVE_TRANSACTIONS
TXN_FARS = RESERVE_FAR // RESERVE_TRANSACTIONS
SESSION_PDRS = 8
SESSION_FARS = 8
SESSION_TEIDS = 8

KIND_TEID = 0
KIND_UE = 1

REMOVALS = (pfcp.REMOVE_PDR, pfcp.REMOVE_FAR)


class ModelError(Exception):
    """The stimulus asks for something the cases must never contain."""


class Pdr:
    def __init__(self, identifier):
        self.pdr_id = identifier
        self.precedence = 0
        self.far_id = None
        self.src_if = 0
        self.has_teid = False
        self.teid = 0
        self.ue_address = None
        self.has_ue = False
        self.qfi = None
        self.tos = None
        self.has_tos = False
        self.has_sdf = False
        self.pdi_check = False
        self.teid_owed = False
        self.ue_owed = False
        self.second_ue = False
        self.host_check = False
        self.pdi = None

    def copy(self):
        other = Pdr(self.pdr_id)
        other.__dict__.update(self.__dict__)
        return other


class Far:
    def __init__(self, identifier):
        self.far_id = identifier
        self.apply_action = 0
        self.dest_if = 0

    def copy(self):
        other = Far(self.far_id)
        other.__dict__.update(self.__dict__)
        return other


class Session:
    def __init__(self, index, seid):
        self.index = index
        self.seid = seid
        self.ue = None
        self.pdrs = {}
        self.fars = {}
        self.keys = set()
        self.sequence = None

    def rules(self):
        return sorted(self.pdrs.values(), key=lambda p: (p.precedence, p.serial))


class Transaction:
    def __init__(self, message):
        self.kind = message.kind
        self.sequence = message.sequence
        self.seid = message.seid
        self.create_pdr = [read_pdr(g, create=True) for g in message.all(pfcp.CREATE_PDR)]
        self.update_pdr = [read_pdr(g, create=False) for g in message.all(pfcp.UPDATE_PDR)]
        self.remove_pdr = [required(g, pfcp.PDR_ID, pfcp.u16) for g in message.all(pfcp.REMOVE_PDR)]
        self.create_far = [read_far(g, create=True) for g in message.all(pfcp.CREATE_FAR)]
        self.update_far = [read_far(g, create=False) for g in message.all(pfcp.UPDATE_FAR)]
        self.remove_far = [required(g, pfcp.FAR_ID, pfcp.u32) for g in message.all(pfcp.REMOVE_FAR)]
        readers = {
            pfcp.CREATE_PDR: lambda g: read_pdr(g, create=True),
            pfcp.UPDATE_PDR: lambda g: read_pdr(g, create=False),
            pfcp.REMOVE_PDR: lambda g: required(g, pfcp.PDR_ID, pfcp.u16),
            pfcp.CREATE_FAR: lambda g: read_far(g, create=True),
            pfcp.UPDATE_FAR: lambda g: read_far(g, create=False),
            pfcp.REMOVE_FAR: lambda g: required(g, pfcp.FAR_ID, pfcp.u32),
        }
        self.operations = [(kind, readers[kind](group)) for kind, group in message.ies if kind in readers]

    def operation_records(self):
        """Records the staged operations take, request and end included."""
        return (2 + 2 * len(self.create_pdr) + sum(1 + (u["pdi"] is not None) for u in self.update_pdr)
                + len(self.remove_pdr) + len(self.create_far) + len(self.update_far) + len(self.remove_far))


def required(group, kind, reader):
    value = group.first(kind)
    if value is None:
        raise pfcp.Malformed("mandatory IE %d missing" % kind)
    return reader(value)


def optional(group, kind, reader):
    value = group.first(kind)
    return None if value is None else reader(value)


def read_pdr(group, create):
    pdi = group.first(pfcp.PDI)
    if create and pdi is None:
        raise pfcp.Malformed("Create PDR without PDI")
    operation = {
        "pdr_id": required(group, pfcp.PDR_ID, pfcp.u16),
        "precedence": (required if create else optional)(group, pfcp.PRECEDENCE, pfcp.u32),
        "far_id": optional(group, pfcp.FAR_ID, pfcp.u32),
        "pdi": None,
    }
    if pdi is not None:
        fields = {"src_if": required(pdi, pfcp.SOURCE_INTERFACE, lambda v: v[0] & 0xF)}
        fields["f_teid"] = optional(pdi, pfcp.F_TEID, pfcp.read_f_teid)
        fields["ue"] = optional(pdi, pfcp.UE_IP_ADDRESS, pfcp.read_ue_ip_address)
        fields["qfi"] = optional(pdi, pfcp.QFI, lambda v: v[0] & 0x3F)
        fields["sdf"] = [pfcp.read_sdf_filter(v) for v in pdi.all(pfcp.SDF_FILTER)]
        operation["pdi"] = fields
    return operation


def read_far(group, create):
    if create:
        required(group, pfcp.APPLY_ACTION, pfcp.read_apply_action)
    forwarding = group.first(pfcp.FORWARDING_PARAMETERS) or group.first(pfcp.UPDATE_FORWARDING_PARAMETERS)
    dest_if = None
    if forwarding is not None:
        reader = required if group.first(pfcp.FORWARDING_PARAMETERS) is not None else optional
        dest_if = reader(forwarding, pfcp.DESTINATION_INTERFACE, lambda v: v[0] & 0xF)
    return {
        "far_id": required(group, pfcp.FAR_ID, pfcp.u32),
        "apply_action": optional(group, pfcp.APPLY_ACTION, pfcp.read_apply_action),
        "dest_if": dest_if,
    }


class HashTable:
    """Cuckoo placement with a stash, to check that a case never depends on a failed insert.

    The stash maps each item to its entry, so a case can find the key or SEID held in a given entry.
    """

    def __init__(self, slots, rows_of):
        self.slots = slots
        self.rows_of = rows_of
        self.buckets = {}
        self.candidates = {}
        self.stash = {}
        self.stash_peak = 0

    def insert(self, item):
        candidates = [(way, row) for way, row in enumerate(self.rows_of(item))]
        self.candidates[item] = candidates
        for bucket in candidates:
            if len(self.buckets.setdefault(bucket, [])) < self.slots:
                self.buckets[bucket].append(item)
                return
        parent = {bucket: None for bucket in candidates}
        queue = deque((bucket, 0) for bucket in candidates)
        while queue:
            bucket, depth = queue.popleft()
            if depth == CUCKOO_MOVES:
                continue
            for occupant in self.buckets[bucket]:
                for target in self.candidates[occupant]:
                    if target in parent:
                        continue
                    parent[target] = (bucket, occupant)
                    if len(self.buckets.setdefault(target, [])) < self.slots:
                        self._move(target, parent)
                        self.buckets[self._root].append(item)
                        return
                    queue.append((target, depth + 1))
        if len(self.stash) == STASH_ENTRIES:
            raise ModelError("insert of %r would fail: ways and stash full" % (item,))
        # Lowest free entry, as the tables do
        self.stash[item] = min(set(range(STASH_ENTRIES)) - set(self.stash.values()))
        self.stash_peak = max(self.stash_peak, len(self.stash))

    def _move(self, target, parent):
        while parent[target] is not None:
            source, occupant = parent[target]
            self.buckets[source].remove(occupant)
            self.buckets[target].append(occupant)
            target = source
        self._root = target

    def remove(self, item):
        if item in self.stash:
            del self.stash[item]
        else:
            for bucket in self.candidates[item]:
                if item in self.buckets.get(bucket, []):
                    self.buckets[bucket].remove(item)
                    break
        del self.candidates[item]


class Mirror:
    def __init__(self):
        self.sessions = {}
        self.by_seid = {}
        self.keys = {}
        self.free_sessions = deque(range(SESSIONS))
        self.tos_classes = {}
        self.pending = []
        self.newest = None
        self.commits = 0
        self.log = []
        self.key_table = HashTable(2, lambda key: hashing.key_rows(*key))
        self.seid_table = HashTable(1, hashing.seid_rows)

    # Usage counted over committed sessions only
    def pdr_used(self):
        return sum(len(s.pdrs) for s in self.sessions.values())

    def far_used(self):
        return sum(len(far_ids(s.pdrs, s.fars)) for s in self.sessions.values())

    def note(self, text):
        self.log.append(text)

    # Stream input
    def receive(self, packet):
        for item in pfcp.split(packet):
            if isinstance(item, pfcp.Truncated):
                self.note("truncated: %s" % item)
            else:
                self.receive_message(item)

    def receive_message(self, data):
        try:
            message = pfcp.decode(data)
            if message.kind in pfcp.REQUESTS:
                transaction = Transaction(message)
            elif message.kind in pfcp.RESPONSES:
                response = read_response(message)
        except pfcp.Malformed as error:
            self.note("malformed: %s" % error)
            return
        if message.kind in pfcp.REQUESTS:
            self.request(transaction)
        elif message.kind in pfcp.RESPONSES:
            self.respond(message, response)
        else:
            self.note("skipped type %d" % message.kind)

    def request(self, transaction):
        """A request is staged unless it repeats a pending one or one its session has committed."""
        newest = self.newest
        if newest is None or 0 < (transaction.sequence - newest) % (1 << SEQUENCE_BITS) < 1 << (SEQUENCE_BITS - 1):
            self.newest = transaction.sequence
        for other in self.pending:
            if other.sequence == transaction.sequence and other.kind == transaction.kind:
                self.note("retransmission: sequence %d pending" % transaction.sequence)
                return
        if transaction.kind != pfcp.ESTABLISHMENT_REQUEST:
            session = self.by_seid.get(transaction.seid)
            if session is None:
                self.note("request for unknown SEID: sequence %d" % transaction.sequence)
                return
            if self.committed_before(session, transaction.sequence):
                self.note("retransmission: sequence %d committed" % transaction.sequence)
                return
        self.pending.append(transaction)

    def committed_before(self, session, sequence):
        """The sequence number is not newer than the session's last committed one, which is forgotten
        once it falls 2**22 behind the newest request seen."""
        last = session.sequence
        modulus = 1 << SEQUENCE_BITS
        if last is None or (self.newest - last) % modulus >= SEQUENCE_STALE:
            return False
        return (last - sequence) % modulus < modulus // 2

    def respond(self, message, response):
        for transaction in self.pending:
            if transaction.sequence == message.sequence and transaction.kind + 1 == message.kind:
                self.pending.remove(transaction)
                break
        else:
            self.note("response %d without request" % message.sequence)
            return
        if response["cause"] != pfcp.CAUSE_ACCEPTED:
            self.note("rejected: sequence %d" % message.sequence)
            return
        if transaction.kind == pfcp.ESTABLISHMENT_REQUEST:
            self.establish(transaction, response)
        elif transaction.kind == pfcp.MODIFICATION_REQUEST:
            self.modify(transaction, response)
        else:
            self.delete(transaction)

    # Commits
    def establish(self, transaction, response):
        seid = response["up_seid"]
        if seid is None:
            self.note("establishment without UP F-SEID")
            return
        if seid in self.by_seid:
            self.note("retransmission: SEID %x exists" % seid)
            return
        pdrs, fars = {}, {}
        written = self.apply_operations(pdrs, fars, transaction)
        self.check_budget(transaction.operation_records(), len(far_ids(pdrs, fars)))
        ue = bind(None, pdrs, written, response)
        if (not self.free_sessions or over_limits(pdrs, fars)
                or self.pdr_used() + len(pdrs) > PDR_RECORDS - RESERVE_PDR
                or self.far_used() + len(far_ids(pdrs, fars)) > FAR_ROWS - RESERVE_FAR):
            self.note("refused: establishment %d" % transaction.sequence)
            return
        session = Session(self.free_sessions.popleft(), seid)
        self.resolve(session, pdrs, ue, [])
        session.fars = fars
        self.sessions[session.index] = session
        self.by_seid[seid] = session
        self.seid_table.insert(seid)
        self.update_keys(session)
        session.sequence = transaction.sequence
        self.commits += 1

    def modify(self, transaction, response):
        session = self.by_seid.get(transaction.seid)
        if session is None:
            self.note("modification of unknown SEID")
            return

        # Equal precedences keep the old list order, created rules follow in operation order
        for position, pdr in enumerate(session.rules()):
            pdr.serial = position
        pdrs = {k: p.copy() for k, p in session.pdrs.items()}
        fars = {k: f.copy() for k, f in session.fars.items()}
        originals = dict(pdrs)
        written = self.apply_operations(pdrs, fars, transaction)
        released = [session.pdrs[i] for i, p in originals.items() if pdrs.get(i) is not p or p.pdi is not None]
        self.check_budget(transaction.operation_records() + copies(session, pdrs, fars),
                          fresh_fars(session, pdrs, fars))
        ue = bind(session.ue, pdrs, written, response)
        pdr_growth = len(pdrs) - len(session.pdrs)
        far_growth = len(far_ids(pdrs, fars)) - len(far_ids(session.pdrs, session.fars))
        if (over_limits(pdrs, fars)
                or (pdr_growth > 0 and self.pdr_used() + pdr_growth > PDR_RECORDS - RESERVE_PDR)
                or (far_growth > 0 and self.far_used() + far_growth > FAR_ROWS - RESERVE_FAR)):
            self.note("refused: modification %d" % transaction.sequence)
            return
        self.resolve(session, pdrs, ue, released)
        session.fars = fars
        self.update_keys(session)
        session.sequence = transaction.sequence
        self.commits += 1

    def delete(self, transaction):
        session = self.by_seid.pop(transaction.seid, None)
        if session is None:
            self.note("deletion of unknown SEID")
            return
        for pdr in session.pdrs.values():
            self.release_tos(pdr)
        session.pdrs = {}
        session.ue = None
        self.update_keys(session)
        self.seid_table.remove(session.seid)
        del self.sessions[session.index]
        self.free_sessions.appendleft(session.index)
        self.commits += 1

    def apply_operations(self, pdrs, fars, transaction):
        """The message's operations on the copied tables, removals first and the rest in the order
        of its IEs. Returns the operation position of every PDI written, by PDR ID."""
        named = [named_id(kind, operation) for kind, operation in transaction.operations]
        for item in set(named):
            if named.count(item) > 1:
                raise ModelError("%s ID %d named twice in one message" % item)
        written = {}
        created = 0
        ordered = sorted(enumerate(transaction.operations), key=lambda item: item[1][0] not in REMOVALS)
        for position, (kind, operation) in ordered:
            if kind == pfcp.REMOVE_PDR:
                pdrs.pop(operation, None)
            elif kind == pfcp.REMOVE_FAR:
                fars.pop(operation, None)
            elif kind == pfcp.CREATE_FAR:
                if operation["far_id"] in fars:
                    self.note("duplicate FAR %d dropped" % operation["far_id"])
                    continue
                far = Far(operation["far_id"])
                far.apply_action = operation["apply_action"] or 0
                far.dest_if = operation["dest_if"] or 0
                fars[far.far_id] = far
            elif kind == pfcp.UPDATE_FAR:
                far = fars.get(operation["far_id"])
                if far is None:
                    continue
                if operation["apply_action"] is not None:
                    far.apply_action = operation["apply_action"]
                if operation["dest_if"] is not None:
                    far.dest_if = operation["dest_if"]
            elif kind == pfcp.CREATE_PDR:
                if operation["pdr_id"] in pdrs:
                    self.note("duplicate PDR %d dropped" % operation["pdr_id"])
                    continue
                created += 1
                pdr = Pdr(operation["pdr_id"])
                pdr.precedence = operation["precedence"] or 0
                pdr.far_id = operation["far_id"]
                pdr.serial = 1000 + created
                pdr.pdi = operation["pdi"]
                pdrs[pdr.pdr_id] = pdr
                written[pdr.pdr_id] = position
            elif kind == pfcp.UPDATE_PDR:
                pdr = pdrs.get(operation["pdr_id"])
                if pdr is None:
                    continue
                if operation["precedence"] is not None:
                    pdr.precedence = operation["precedence"]
                if operation["far_id"] is not None:
                    pdr.far_id = operation["far_id"]
                if operation["pdi"] is not None:
                    pdr.pdi = operation["pdi"]
                    written[pdr.pdr_id] = position
        return written

    def check_budget(self, records, far_rows):
        """A transaction must fit its share of the reserve, or the case would depend on luck."""
        if records > TXN_RECORDS or far_rows > TXN_FARS:
            raise ModelError("transaction needs %d records and %d FAR rows" % (records, far_rows))

    def resolve(self, session, pdrs, ue, released):
        """Take ToS classes for the written PDIs, then release what the old versions held."""
        for pdr in pdrs.values():
            pdi = pdr.pdi
            if pdi is None:
                continue
            pdr.pdi = None
            pdr.tos = None
            pdr.has_tos = False
            if pdi["sdf"] and pdi["sdf"][0][1] is not None:
                self.take_tos(pdr, pdi["sdf"][0][1])
        for pdr in released:
            self.release_tos(pdr)
        session.pdrs = pdrs
        session.ue = ue

    def take_tos(self, pdr, tos):
        value, mask = tos
        pair = (value & mask, mask)
        if pair in self.tos_classes:
            self.tos_classes[pair] += 1
        elif len(self.tos_classes) < TOS_CLASSES:
            self.tos_classes[pair] = 1
        else:
            self.note("ToS table full: PDR %d host check" % pdr.pdr_id)
            pdr.pdi_check = True
            pdr.host_check = True
            return
        pdr.tos = pair
        pdr.has_tos = True

    def release_tos(self, pdr):
        if pdr.has_tos:
            self.tos_classes[pdr.tos] -= 1
            if self.tos_classes[pdr.tos] == 0:
                del self.tos_classes[pdr.tos]

    def update_keys(self, session):
        wanted = {(KIND_TEID, p.teid) for p in session.pdrs.values() if p.has_teid}
        if session.ue is not None:
            wanted.add((KIND_UE, session.ue))
        for key in session.keys - wanted:
            if self.keys.get(key) is session:
                del self.keys[key]
                self.key_table.remove(key)
        for key in wanted - session.keys:
            owner = self.keys.get(key)
            if owner is not None and owner is not session:
                self.note("key %r taken over from session %d" % (key, owner.index))
                owner.keys.discard(key)
            else:
                self.key_table.insert(key)
            self.keys[key] = session
        session.keys = wanted


def named_id(kind, operation):
    if kind in REMOVALS:
        return ("PDR" if kind == pfcp.REMOVE_PDR else "FAR", operation)
    if kind in (pfcp.CREATE_PDR, pfcp.UPDATE_PDR):
        return ("PDR", operation["pdr_id"])
    return ("FAR", operation["far_id"])


def far_ids(pdrs, fars):
    """FAR IDs that take a FAR slot: those held and those that rules name."""
    return set(fars) | {p.far_id for p in pdrs.values() if p.far_id is not None}


def over_limits(pdrs, fars):
    teids = {p.teid for p in pdrs.values() if p.has_teid}
    return len(pdrs) > SESSION_PDRS or len(fars) > SESSION_FARS or len(teids) > SESSION_TEIDS


def bind(old_ue, pdrs, written, response):
    """Key fields and host-check of every PDR of the new version, and the session's UE address after
    the message, which the caller applies only if the message is admitted."""
    last = max(written.values(), default=0)
    offers = {}
    for pdr in pdrs.values():
        if pdr.pdi is not None:
            pdi = pdr.pdi
            pdr.src_if = pdi["src_if"]
            pdr.qfi = pdi["qfi"]
            pdr.has_sdf = bool(pdi["sdf"])
            pdr.pdi_check = any(has_fd or position > 0 for position, (has_fd, _) in enumerate(pdi["sdf"]))
            pdr.has_teid = False
            pdr.teid = 0
            pdr.teid_owed = False
            if pdi["f_teid"] is not None:
                choose, teid = pdi["f_teid"]
                pdr.teid_owed = choose
                pdr.has_teid = not choose
                pdr.teid = teid or 0
            pdr.ue_owed = False
            if pdi["ue"] is not None:
                choose, address = pdi["ue"]
                pdr.ue_owed = choose
                if address is not None:
                    offers[pdr.pdr_id] = (written[pdr.pdr_id], address)
                elif not choose:
                    pdr.pdi_check = True

        # Created PDR values come after the request's operations
        entry = response["created"].get(pdr.pdr_id, {})
        if entry.get("teid") is not None:
            pdr.has_teid = True
            pdr.teid = entry["teid"]
            pdr.teid_owed = False
        if entry.get("ue") is not None and pdr.ue_owed:
            pdr.ue_owed = False
            offers[pdr.pdr_id] = (last + 1 + list(response["created"]).index(pdr.pdr_id), entry["ue"])

    # Rules whose address the message leaves alone keep the old one, else the first offered wins
    kept = [p for p in pdrs.values() if p.pdr_id not in offers and p.pdi is None and p.has_ue]
    ue = old_ue if kept else min(offers.values(), default=(0, None))[1]
    for pdr in pdrs.values():
        if pdr.pdi is not None or pdr.pdr_id in offers:
            address = offers.get(pdr.pdr_id, (0, None))[1]
            pdr.has_ue = address is not None and address == ue
            pdr.second_ue = address is not None and address != ue
            pdr.ue_address = address if pdr.has_ue else None
        pdr.host_check = pdr.pdi_check or pdr.teid_owed or pdr.ue_owed or pdr.second_ue
    if not any(p.has_ue for p in pdrs.values()):
        ue = None
    return ue


def changed_fars(session, fars):
    return {i for i, f in fars.items() if i not in session.fars or f.__dict__ != session.fars[i].__dict__}


def fresh_fars(session, pdrs, fars):
    """FAR rows written fresh: every new FAR and absent FAR, and changed ones when PDRs change too."""
    created = {i for i in fars if i not in session.fars}
    changed = changed_fars(session, fars)
    absent = far_ids(pdrs, fars) - set(fars) - (far_ids(session.pdrs, session.fars) - set(session.fars))
    pdrs_change = any(p.pdi is not None or p.__dict__ != session.pdrs.get(p.pdr_id, Pdr(0)).__dict__
                      for p in pdrs.values()) or set(session.pdrs) - set(pdrs)
    return len(absent) + (len(changed) if pdrs_change else len(created))


def copies(session, pdrs, fars):
    """Old records copied at commit: those ahead of the last changed position of the new list."""
    old_order = [p.pdr_id for p in session.rules()]
    new_rules = sorted(pdrs.values(), key=lambda p: (p.precedence, p.serial))
    changed_far = changed_fars(session, fars)
    unchanged = {p.pdr_id for p in new_rules
                 if p.pdr_id in session.pdrs and p.pdi is None and p.far_id not in changed_far
                 and p.__dict__ == session.pdrs[p.pdr_id].__dict__}
    # A survivor whose old successor went away or changed gets a new next pointer
    relinked = set()
    for position, identifier in enumerate(old_order[:-1]):
        follower = old_order[position + 1]
        if follower not in unchanged and identifier in unchanged:
            relinked.add(identifier)
    positions = [k for k, p in enumerate(new_rules) if p.pdr_id not in unchanged or p.pdr_id in relinked]
    if not positions:
        return 0
    return sum(1 for p in new_rules[:positions[-1] + 1] if p.pdr_id in unchanged)


def read_response(message):
    cause = message.first(pfcp.CAUSE)
    if cause is None:
        raise pfcp.Malformed("response without Cause")
    fseid = message.first(pfcp.F_SEID)
    created = {}
    for group in message.all(pfcp.CREATED_PDR):
        entry = {}
        teid = group.first(pfcp.F_TEID)
        if teid is not None:
            entry["teid"] = pfcp.read_f_teid(teid)[1]
        ue = group.first(pfcp.UE_IP_ADDRESS)
        if ue is not None:
            entry["ue"] = pfcp.read_ue_ip_address(ue)[1]
        created[required(group, pfcp.PDR_ID, pfcp.u16)] = entry
    return {
        "cause": cause[0],
        "up_seid": int.from_bytes(fseid[1:9], "big") if fseid is not None else None,
        "created": created,
    }
