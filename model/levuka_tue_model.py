#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# levuka_tue_model.py: transaction-level reference model of Levuka-TUE
# ----------------------------------------------------------------------------

import argparse
import math
import os
import sys

# ---------------------------------------------------------------- register map
ADDR_ID = 0x000
ADDR_STATUS = 0x001
ADDR_SEQ_NEXT = 0x002
ADDR_TABLE_ENABLE = 0x003
ADDR_GLOBAL_RATE = 0x004
ADDR_GLOBAL_DEPTH = 0x005
ADDR_BATCHES_DONE = 0x006
ADDR_TABLE_RATE = 0x040
ADDR_TABLE_DEPTH = 0x060
ADDR_GROUP_MAP = 0x080

TABLES = 32
GLOBAL_BUCKET = 32
MASK64 = (1 << 64) - 1
MASK32 = (1 << 32) - 1
COUNT_LIMIT = (1 << 20) - 1

# Window sizes at which the testbench checks the bucket bounds
BOUND_WINDOWS = (1, 2, 3, 4, 6, 8, 16, 32, 64, 128, 256, 512)


def group_map_reset(groups, table):
    value = 0
    for bank in range(4):
        value |= ((4 * table + bank) % groups) << (4 * bank)
    return value


def register_reset(groups, address):
    if address == ADDR_ID:
        return 0x4C540000 + groups
    if address == ADDR_STATUS:
        return 0x8
    if address == ADDR_TABLE_ENABLE:
        return 0xFFFFFFFF
    if address == ADDR_GLOBAL_RATE:
        return 0x400
    if address == ADDR_GLOBAL_DEPTH:
        return 0x20
    if ADDR_TABLE_RATE <= address < ADDR_TABLE_RATE + TABLES:
        return 0x100
    if ADDR_TABLE_DEPTH <= address < ADDR_TABLE_DEPTH + TABLES:
        return 0x8
    if ADDR_GROUP_MAP <= address < ADDR_GROUP_MAP + TABLES:
        return group_map_reset(groups, address - ADDR_GROUP_MAP)
    return 0


def register_write_mask(address):
    """Writable bits of a register, 0 for read-only and unmapped addresses."""
    if address in (ADDR_SEQ_NEXT, ADDR_TABLE_ENABLE):
        return MASK32
    if address == ADDR_GLOBAL_RATE:
        return 0xFFFF
    if address == ADDR_GLOBAL_DEPTH:
        return 0xFF
    if ADDR_TABLE_RATE <= address < ADDR_TABLE_RATE + TABLES:
        return 0xFFFF
    if ADDR_TABLE_DEPTH <= address < ADDR_TABLE_DEPTH + TABLES:
        return 0xFF
    if ADDR_GROUP_MAP <= address < ADDR_GROUP_MAP + TABLES:
        return 0x7777
    return 0


def window_bound(depth, rate, window):
    """Most port writes that one bucket allows in a window of cycles."""
    return depth + (rate * window + 255) // 256


# ---------------------------------------------------------------- records
def make_record(entry, word, row, table, sequence, batch_end=False,
                valid=True, reserved=0):
    value = entry & MASK64
    value |= (word & 0x3) << 64
    value |= (row & 0x3FFFF) << 66
    value |= (table & 0x1F) << 84
    value |= (sequence & MASK32) << 89
    value |= (reserved & 0x1F) << 121
    value |= int(batch_end) << 126
    value |= int(valid) << 127
    return value


def split_record(value):
    return {
        "entry": value & MASK64,
        "word": (value >> 64) & 0x3,
        "row": (value >> 66) & 0x3FFFF,
        "table": (value >> 84) & 0x1F,
        "sequence": (value >> 89) & MASK32,
        "batch_end": (value >> 126) & 1,
        "valid": (value >> 127) & 1,
    }


def make_row(high, row_set, bank):
    return ((high & 0x3FF) << 8) | ((row_set & 0x3F) << 2) | (bank & 0x3)


def mix_entry(salt, index):
    """Unique 64-bit entry for a record (a bijection of salt and index)."""
    value = ((salt & 0xFFFF) << 48 | index) & MASK64
    value = (value ^ (value >> 31)) * 0x7FB5D329728EA185 & MASK64
    value = (value ^ (value >> 27)) * 0x81DADEF4BC2DD44D & MASK64
    return value ^ (value >> 33)


# ---------------------------------------------------------------- model
class LevukaTue:
    """Stream-order behaviour of the block, without timing."""

    def __init__(self, groups=6):
        self.groups = groups
        self.core_reset()

    def core_reset(self):
        self.registers = {}
        for address in self.mapped_addresses():
            self.registers[address] = register_reset(self.groups, address)
        self.batch_number = 0
        self.batch_count = 0
        self.batch_break = False
        self.batch_dropped = False
        self.group_records = [[] for _ in range(self.groups)]
        self.image = {}
        self.completions = []
        self.record_index = 0

    @staticmethod
    def mapped_addresses():
        addresses = list(range(ADDR_ID, ADDR_BATCHES_DONE + 1))
        for base in (ADDR_TABLE_RATE, ADDR_TABLE_DEPTH, ADDR_GROUP_MAP):
            addresses += range(base, base + TABLES)
        return addresses

    # registers
    def read_register(self, address):
        if address == ADDR_BATCHES_DONE:
            return len(self.completions) & MASK32
        if address == ADDR_STATUS:
            return 0x8
        return self.registers.get(address, 0)

    def write_register(self, address, value):
        mask = register_write_mask(address)
        if mask:
            self.registers[address] = value & mask

    def table_enabled(self, table):
        return (self.registers[ADDR_TABLE_ENABLE] >> table) & 1

    def mapped_group(self, table, bank):
        return (self.registers[ADDR_GROUP_MAP + table] >> (4 * bank)) & 0x7

    def route(self, table, row):
        """Group of a record, or None when it is dropped."""
        group = self.mapped_group(table, row & 0x3)
        if not self.table_enabled(table) or group >= self.groups:
            return None
        return group

    def bucket(self, bucket):
        if bucket == GLOBAL_BUCKET:
            return (self.registers[ADDR_GLOBAL_DEPTH],
                    self.registers[ADDR_GLOBAL_RATE])
        return (self.registers[ADDR_TABLE_DEPTH + bucket],
                self.registers[ADDR_TABLE_RATE + bucket])

    def bucket_bound(self, bucket, window):
        depth, rate = self.bucket(bucket)
        return window_bound(depth, rate, window)

    # stream
    def apply_beat(self, data):
        self.apply_record(data & ((1 << 128) - 1))
        self.apply_record(data >> 128)

    def apply_record(self, value):
        record = split_record(value)
        if not record["valid"]:
            return
        if record["sequence"] != self.registers[ADDR_SEQ_NEXT]:
            self.batch_break = True
        self.registers[ADDR_SEQ_NEXT] = (record["sequence"] + 1) & MASK32
        self.batch_count = min(self.batch_count + 1, COUNT_LIMIT)

        group = self.route(record["table"], record["row"])
        record["index"] = self.record_index
        record["group"] = group
        self.record_index += 1
        if group is None:
            self.batch_dropped = True
        else:
            self.group_records[group].append(record)
            key = (group, record["row"], record["word"])
            self.image[key] = record["entry"]

        if record["batch_end"]:
            completion = record["sequence"]
            completion |= self.batch_count << 32
            completion |= (self.batch_number & 0xF) << 52
            completion |= int(self.batch_break) << 56
            completion |= int(self.batch_dropped) << 57
            self.completions.append(completion)
            self.batch_number += 1
            self.batch_count = 0
            self.batch_break = False
            self.batch_dropped = False


# ---------------------------------------------------------------- case files
OP_END = 0x00
OP_BEAT = 0x01
OP_REG_WRITE = 0x02
OP_BUBBLES = 0x03
OP_WAIT = 0x04
OP_DRAIN = 0x05
OP_CPL_READY = 0x06
OP_CHECK_STATUS = 0x07
OP_CHECK_ACCEPTED = 0x08
OP_BOUND = 0x09
OP_FILL_RATE = 0x0A
OP_FORBID_TABLE = 0x0B
OP_FLOOR = 0x0C
OP_READ_CHECK = 0x0D

MODE_OFF = 0
MODE_ON = 1
MODE_RANDOM = 2

GENERATED = "// generated by model/levuka_tue_model.py for G = {}, do not edit"


class Case:
    """A directed case: the operations the bench runs and the model's view."""

    def __init__(self, name, groups, salt):
        self.name = name
        self.groups = groups
        self.salt = salt
        self.model = LevukaTue(groups)
        self.operations = []
        self.sequence = 0
        self.entries = 0
        self.beats = 0
        self.high = 1

    # operations
    def operation(self, code, first=0, second=0, data=0):
        self.operations.append((code, first, second, data))

    def beat(self, slot0=0, slot1=0, gap=0):
        data = slot0 | (slot1 << 128)
        self.operation(OP_BEAT, gap, 0, data)
        self.model.apply_beat(data)
        self.beats += 1
        return self.beats

    def reg_write(self, address, value):
        self.operation(OP_REG_WRITE, address, value)
        self.model.write_register(address, value)

    def bubbles(self, mode, density=0, groups_mask=0):
        self.operation(OP_BUBBLES, mode, density, groups_mask)

    def wait(self, cycles):
        self.operation(OP_WAIT, cycles)

    def drain(self, cycles=0):
        self.operation(OP_DRAIN, cycles)

    def cpl_ready(self, mode, density=0):
        self.operation(OP_CPL_READY, mode, density)

    def check_status(self, cycles, value):
        self.operation(OP_CHECK_STATUS, cycles, value)

    def check_accepted(self, cycles, beats, ready_low):
        """Accepted beats since the case began (None: not checked)."""
        if beats is None:
            beats = MASK32
        self.operation(OP_CHECK_ACCEPTED, cycles, beats, int(ready_low))

    def bounds(self, buckets):
        for bucket in buckets:
            for window in BOUND_WINDOWS:
                self.operation(OP_BOUND, bucket, window,
                               self.model.bucket_bound(bucket, window))

    def fill_rate(self, groups_mask, window):
        self.operation(OP_FILL_RATE, groups_mask, window)

    def forbid_table(self, table, forbid):
        self.operation(OP_FORBID_TABLE, table, int(forbid))

    def floor(self, table, window):
        """Least writes of a table under full demand: nine tenths of its
        rate, less a few for the permit round trip."""
        _, rate = self.model.bucket(table)
        least = (rate * window * 9) // (256 * 10) - 4
        self.operation(OP_FLOOR, table, window, max(least, 0))

    def read_check(self, address):
        self.operation(OP_READ_CHECK, address,
                       self.model.read_register(address))

    # records
    def record(self, table, row, word, batch_end=False, sequence=None,
               valid=True, reserved=0):
        if sequence is None:
            sequence = self.sequence
        self.sequence = (sequence + 1) & MASK32
        entry = mix_entry(self.salt, self.entries)
        self.entries += 1
        return make_record(entry, word, row, table, sequence, batch_end,
                           valid, reserved)

    def invalid_slot(self, batch_end=True):
        entry = mix_entry(self.salt ^ 0x8000, self.entries)
        self.entries += 1
        return make_record(entry, 1, 0x155, 3, 0x5A5A5A5A, batch_end, False)

    def routes(self, group):
        """(table, bank) pairs that reach a group, by table order."""
        found = []
        for table in range(TABLES):
            if not self.model.table_enabled(table):
                continue
            for bank in range(4):
                if self.model.mapped_group(table, bank) == group:
                    found.append((table, bank))
        return found

    def fresh_row(self, bank, row_set=None):
        """A row never used before in this case."""
        self.high += 1
        if row_set is None:
            row_set = self.high % 64
        return make_row(self.high, row_set, bank)

    def send(self, records, gap=0, last_end=False):
        """Packs records two to a beat, the last one closing a batch."""
        if last_end and records:
            records[-1] |= 1 << 126
        for position in range(0, len(records), 2):
            pair = records[position:position + 2]
            self.beat(pair[0], pair[1] if len(pair) > 1 else 0,
                      gap if position == 0 else 0)

    # output
    def write(self, folder, image=True):
        os.makedirs(folder, exist_ok=True)
        header = GENERATED.format(self.groups)
        self.operation(OP_END)
        with open(os.path.join(folder, self.name + ".stim.hex"), "w") as out:
            out.write(header + "\n")
            for code, first, second, data in self.operations:
                word = (code << 312) | ((first & 0xFFFFFF) << 288)
                word |= (second & MASK32) << 256 | data
                out.write("{:080x}\n".format(word))
        with open(os.path.join(folder, self.name + ".cpl.hex"), "w") as out:
            out.write(header + "\n")
            out.write("{:016x}\n".format(len(self.model.completions)))
            for completion in self.model.completions:
                out.write("{:016x}\n".format(completion))
        if not image:
            return
        with open(os.path.join(folder, self.name + ".image.hex"), "w") as out:
            out.write(header + "\n")
            out.write("{:032x}\n".format(len(self.model.image)))
            for (group, row, word), entry in sorted(self.model.image.items()):
                line = (group << 120) | (row << 96) | (word << 64) | entry
                out.write("{:032x}\n".format(line))


# ---------------------------------------------------------------- directed cases
def case_merge(groups):
    case = Case("merge", groups, 1)
    last = groups - 1
    middle = groups // 2
    case.bubbles(MODE_ON)
    case.cpl_ready(MODE_ON)

    # hits into one open row, words replaced
    for group in (0, middle, last):
        table, bank = case.routes(group)[0]
        row = case.fresh_row(bank)
        words = (0, 1, 2, 3, 1, 0, 3, 3)
        case.send([case.record(table, row, word) for word in words])
    table, bank = case.routes(0)[0]
    case.send([case.record(table, case.fresh_row(bank), 2)], last_end=True)
    case.drain()

    # misses on one set
    for group in (0, last):
        table, bank = case.routes(group)[1]
        rows = [make_row(high, 9, bank) for high in (0x101, 0x102, 0x103)]
        pattern = ((0, 0), (1, 0), (0, 1), (2, 2), (1, 3), (0, 0),
                   (2, 2), (1, 1), (2, 0), (0, 3), (1, 0), (2, 1))
        case.send([case.record(table, rows[pick], word)
                   for pick, word in pattern])
    case.send([case.record(table, rows[0], 1)], last_end=True)
    case.drain()

    # two tables on one group row
    for group in (0, middle, last):
        by_bank = {}
        for table, bank in case.routes(group):
            by_bank.setdefault(bank, []).append(table)
        bank, tables = next((bank, tables) for bank, tables in
                            sorted(by_bank.items()) if len(tables) > 1)
        row = case.fresh_row(bank)
        pattern = ((0, 0), (1, 0), (0, 1), (1, 0), (1, 2), (0, 2))
        case.send([case.record(tables[pick], row, word)
                   for pick, word in pattern])
    case.send([case.record(tables[0], row, 3)], last_end=True)
    case.drain()

    # record to the row under issue, at each offset
    for density in (0, 24):
        if density:
            case.bubbles(MODE_RANDOM, density)
        for offset in range(17):
            table_first, bank_first = case.routes(0)[2]
            table_last, bank_last = case.routes(last)[2]
            row_first = case.fresh_row(bank_first)
            row_last = case.fresh_row(bank_last)
            case.beat(case.record(table_first, row_first, offset % 4),
                      case.record(table_last, row_last, 1), gap=40)
            case.beat(case.record(table_first, row_first, offset % 4),
                      case.record(table_last, row_last, 2), gap=offset)
        case.beat(case.record(table_first, row_first, 3, batch_end=True),
                  gap=40)
        case.drain()
    case.bubbles(MODE_ON)

    # reorder buffer full while group 0 gets no notices
    case.bubbles(MODE_OFF, 0, 1)
    table, bank = case.routes(0)[0]
    records = []
    for index in range(640):
        row_set = index % 64
        high = 0x200 + index // 64
        records.append(case.record(table, make_row(high, row_set, bank),
                                   index % 4))
    for index in range(0, 640, 37):
        records[index + 1] = case.record(
            table, (records[index] >> 66) & 0x3FFFF, 3)
    case.send(records, last_end=True)
    case.wait(1500)
    case.check_accepted(0, None, True)
    case.bubbles(MODE_ON)
    case.drain()

    # fill rate of the end groups
    records = []
    table_first, bank_first = case.routes(0)[3]
    table_last, bank_last = case.routes(last)[3]
    for index in range(600):
        records.append(case.record(table_first, make_row(
            0x300 + index // 64, index % 64, bank_first), index % 4))
        records.append(case.record(table_last, make_row(
            0x300 + index // 64, index % 64, bank_last), (index + 1) % 4))
    case.send(records, last_end=True)
    case.fill_rate((1 << 0) | (1 << last), 800)
    case.drain()
    return case


def case_batches(groups):
    case = Case("batches", groups, 2)
    last = groups - 1
    case.bubbles(MODE_ON)
    case.cpl_ready(MODE_ON)

    def pick(group, index=0):
        routes = case.routes(group)
        return routes[index % len(routes)]

    def fresh(group, index=0, word=0, **options):
        table, bank = pick(group, index)
        return case.record(table, case.fresh_row(bank), word, **options)

    # batch end in slot 0, in slot 1, in both, in consecutive beats
    case.beat(fresh(0, batch_end=True))
    case.beat(fresh(1), fresh(2, batch_end=True))
    case.beat(fresh(3, batch_end=True), fresh(last, batch_end=True))
    case.beat(fresh(0, batch_end=True), fresh(1))
    case.beat(fresh(2, batch_end=True), gap=3)

    # ignored slots and dropped beats
    case.beat(case.invalid_slot(), fresh(0))
    case.beat(fresh(1), case.invalid_slot())
    case.beat(0, 0)
    case.beat(case.invalid_slot(), case.invalid_slot())
    case.beat(fresh(2, reserved=0x1F), fresh(3, batch_end=True, reserved=0x15))
    case.drain()

    # group with markers only
    for batch in range(6):
        records = [fresh(group, batch) for group in range(last)
                   for _ in range(3)]
        case.send(records, gap=60 * batch, last_end=True)
    case.drain(200)
    case.send([fresh(group) for group in range(groups)], last_end=True)
    case.drain()

    # fifth batch held back, batch ends in separate beats
    case.cpl_ready(MODE_OFF)
    for batch in range(6):
        number = case.beat(fresh(batch % groups, batch, batch_end=True),
                           fresh((batch + 1) % groups, batch))
        if batch == 4:
            fifth = number
    for extra in range(4):
        case.beat(fresh(extra % groups), fresh(last))
    case.check_accepted(300, fifth + 3, True)
    case.check_status(0, 0x4)
    case.cpl_ready(MODE_ON)
    case.drain()

    # fifth batch held back, fourth and fifth ends in one beat
    case.cpl_ready(MODE_OFF)
    case.beat(fresh(0, batch_end=True))
    case.beat(fresh(1, batch_end=True), fresh(2))
    case.beat(fresh(3), fresh(4 % groups, batch_end=True))
    fifth = case.beat(fresh(5 % groups, batch_end=True),
                      fresh(last, batch_end=True))
    for extra in range(5):
        case.beat(fresh(extra % groups), fresh(last))
    case.check_accepted(300, fifth + 3, True)
    case.check_status(0, 0x4)
    case.cpl_ready(MODE_ON)
    case.drain()

    # sequence breaks, a new SEQ_NEXT and the wrap
    case.sequence = 1000
    case.send([fresh(0), fresh(1)], last_end=True)
    case.send([fresh(2), fresh(3), fresh(4 % groups)], last_end=True)
    case.beat(fresh(0), fresh(1, sequence=2000))
    case.beat(fresh(2, batch_end=True))
    case.drain()
    case.reg_write(ADDR_SEQ_NEXT, 0xFFFFFFFD)
    case.sequence = 0xFFFFFFFD
    case.send([fresh(group) for group in range(groups)], last_end=True)
    case.beat(fresh(0), fresh(1, sequence=case.sequence + 7))
    case.beat(fresh(2, sequence=case.sequence - 2), fresh(3, batch_end=True))
    case.drain()
    case.read_check(ADDR_SEQ_NEXT)

    # disabled tables and unmapped groups
    disabled = (3, 9, 30)
    enable = 0xFFFFFFFF
    for table in disabled:
        enable &= ~(1 << table)
    case.reg_write(ADDR_TABLE_ENABLE, enable)
    unmapped = sorted({groups, 7})
    case.reg_write(ADDR_GROUP_MAP + 5,
                   unmapped[0] | (unmapped[-1] << 4) | (0 << 8) | (last << 12))
    records = []
    for table in disabled + (5,):
        for bank in range(4):
            records.append(case.record(table, make_row(0x3A0 + table, 7, bank),
                                       bank))
    records.append(fresh(1))
    case.send(records, last_end=True)
    case.send([case.record(disabled[0], make_row(0x3B0, 1, 0), 0),
               case.record(5, make_row(0x3B0, 1, 1), 1)], last_end=True)
    case.send([fresh(0), case.record(5, make_row(0x3B1, 2, 2), 2)],
              last_end=True)
    case.drain()
    case.reg_write(ADDR_TABLE_ENABLE, 0xFFFFFFFF)
    case.reg_write(ADDR_GROUP_MAP + 5, group_map_reset(groups, 5))
    case.send([case.record(disabled[1], make_row(0x3C0, 4, bank), bank)
               for bank in range(4)], last_end=True)

    # many small batches under completion backpressure
    case.cpl_ready(MODE_RANDOM, 90)
    for batch in range(24):
        count = 1 + batch % 5
        case.send([fresh((batch + index) % groups, index, index % 4)
                   for index in range(count)], gap=batch % 3, last_end=True)
    case.drain()
    case.cpl_ready(MODE_ON)
    case.read_check(ADDR_BATCHES_DONE)
    return case


def case_budget(groups):
    case = Case("budget", groups, 3)
    last = groups - 1
    case.bubbles(MODE_ON)
    case.cpl_ready(MODE_ON)
    own = []
    for group in range(groups):
        for table, bank in case.routes(group):
            if table not in [entry[0] for entry in own]:
                own.append((table, bank))
                break

    def stream(count, table_banks, high_base):
        records = []
        for index in range(count):
            table, bank = table_banks[index % len(table_banks)]
            records.append(case.record(table, make_row(
                high_base + index // 64, index % 64, bank), index % 4))
        return records

    # global bucket binds: depth 1, one token in 8 cycles
    case.reg_write(ADDR_GLOBAL_DEPTH, 1)
    case.reg_write(ADDR_GLOBAL_RATE, 0x20)
    case.bounds([GLOBAL_BUCKET] + [table for table, _ in own])
    case.wait(320)
    case.send(stream(12 * groups, own, 0x010), last_end=True)
    case.drain()

    # table buckets bind, global open
    case.reg_write(ADDR_GLOBAL_DEPTH, 0xFF)
    case.reg_write(ADDR_GLOBAL_RATE, 0xFFFF)
    shared = 1
    case.reg_write(ADDR_TABLE_RATE + shared, 0x40)
    case.reg_write(ADDR_TABLE_DEPTH + shared, 2)
    single = 2
    case.reg_write(ADDR_TABLE_RATE + single, 0x180)
    case.reg_write(ADDR_TABLE_DEPTH + single, 1)
    slow = 3
    case.reg_write(ADDR_TABLE_RATE + slow, 0x08)
    case.reg_write(ADDR_TABLE_DEPTH + slow, 3)
    case.bounds([GLOBAL_BUCKET, shared, single, slow])
    case.wait(320)
    banks = [(shared, bank) for bank in range(4)]
    banks += [(single, 1), (slow, 2), (shared, 3)]
    case.send(stream(160, banks, 0x040), last_end=True)
    case.drain()

    # one table binds alone, and its rate is reached
    steady = 4
    case.reg_write(ADDR_TABLE_RATE + steady, 0x40)
    case.reg_write(ADDR_TABLE_DEPTH + steady, 8)
    case.bounds([steady])
    case.wait(320)
    case.send(stream(240, [(steady, bank) for bank in range(4)], 0x060),
              last_end=True)
    case.wait(200)
    case.floor(steady, 256)
    case.drain()

    # permits held without notices, then notices everywhere
    case.reg_write(ADDR_GLOBAL_DEPTH, 6)
    case.reg_write(ADDR_GLOBAL_RATE, 0x40)
    for table in (shared, single, slow, steady):
        case.reg_write(ADDR_TABLE_RATE + table, 0x100)
        case.reg_write(ADDR_TABLE_DEPTH + table, 8)
    case.bounds([GLOBAL_BUCKET])
    case.bubbles(MODE_OFF)
    case.send(stream(8 * groups, own, 0x080), last_end=True)
    case.wait(320)
    case.bubbles(MODE_ON)
    case.drain()

    # throttled table, a row reopened while staged
    case.reg_write(ADDR_GLOBAL_DEPTH, 0x20)
    case.reg_write(ADDR_GLOBAL_RATE, 0x400)
    throttled, bank = own[0]
    case.reg_write(ADDR_TABLE_RATE + throttled, 0x10)
    case.reg_write(ADDR_TABLE_DEPTH + throttled, 1)
    case.bounds([throttled])
    case.wait(320)
    other = [table for table, other_bank in case.routes(0)
             if other_bank == bank and table != throttled][0]
    row = make_row(0x0C0, 5, bank)
    for round_number in range(6):
        case.beat(case.record(throttled, row, 0),
                  case.record(throttled, row, round_number % 4), gap=7)
        case.beat(case.record(other, make_row(0x0C1 + round_number, 6, bank),
                              round_number % 4), gap=3)
    case.beat(case.record(throttled, row, 0, batch_end=True), gap=2)
    case.drain()

    # depth 0 and rate 0 stop a table
    case.reg_write(ADDR_TABLE_RATE + throttled, 0x100)
    case.reg_write(ADDR_TABLE_DEPTH + throttled, 8)
    stopped, stopped_bank = own[1]
    case.reg_write(ADDR_TABLE_DEPTH + stopped, 0)
    case.wait(60)
    case.forbid_table(stopped, True)
    case.send(stream(10, [(stopped, stopped_bank)], 0x0D0)
              + stream(10, [own[-1]], 0x0D1), last_end=True)
    case.wait(500)
    case.forbid_table(stopped, False)
    case.reg_write(ADDR_TABLE_DEPTH + stopped, 8)
    case.drain()
    case.reg_write(ADDR_TABLE_RATE + stopped, 0)
    case.reg_write(ADDR_TABLE_DEPTH + stopped, 3)
    case.bounds([stopped])
    case.wait(320)
    case.send(stream(10, [(stopped, stopped_bank)], 0x0E0), last_end=True)
    case.wait(400)
    case.reg_write(ADDR_TABLE_RATE + stopped, 0x100)
    case.drain()
    case.reg_write(ADDR_GLOBAL_RATE, 0)
    case.reg_write(ADDR_GLOBAL_DEPTH, 2)
    case.bounds([GLOBAL_BUCKET])
    case.wait(320)
    case.send(stream(12, own, 0x0F0), last_end=True)
    case.wait(400)
    case.reg_write(ADDR_GLOBAL_RATE, 0x400)
    case.reg_write(ADDR_GLOBAL_DEPTH, 0x20)
    case.drain()
    case.read_check(ADDR_GLOBAL_DEPTH)
    return case


# ---------------------------------------------------------------- workload
WORKLOAD_RECORDS = 18000


def workload_tables(groups):
    """One table of its own for every group, with the bank that reaches it."""
    chosen = []
    for group in range(groups):
        for table in range(TABLES):
            if table in [pair[0] for pair in chosen]:
                continue
            banks = [bank for bank in range(4)
                     if (4 * table + bank) % groups == group]
            if banks:
                chosen.append((table, banks[0]))
                break
    return chosen


def workload_record(groups, index):
    """Record of the sustained workload, as the bench generates it."""
    group = index % groups
    turn = index // groups
    table, bank = workload_tables(groups)[group]
    row = make_row(turn // 64, turn % 64, bank)
    return make_record(mix_entry(0x00AA, index), turn % 4, row, table, index,
                       index == WORKLOAD_RECORDS - 1)


def case_workload(groups):
    case = Case("workload", groups, 0x00AA)
    for index in range(0, WORKLOAD_RECORDS, 2):
        case.model.apply_beat(workload_record(groups, index)
                              | workload_record(groups, index + 1) << 128)
    return case


# ---------------------------------------------------------------- command line
CASES = {
    "merge": case_merge,
    "batches": case_batches,
    "budget": case_budget,
    "workload": case_workload,
}


def main(arguments):
    parser = argparse.ArgumentParser(
        description="Write the directed cases and their expected results.")
    parser.add_argument("--out", default="tests/cases",
                        help="folder for the case files")
    parser.add_argument("--groups", type=int, nargs="*", default=[5, 6, 7],
                        help="bank group counts to write cases for")
    parser.add_argument("--dump", metavar="CASE",
                        help="print one case's records per group")
    options = parser.parse_args(arguments)

    if options.dump:
        for groups in options.groups:
            case = CASES[options.dump](groups)
            for group, records in enumerate(case.model.group_records):
                print("G={} group {}: {} records".format(
                    groups, group, len(records)))
                for record in records:
                    print("  #{index:<6d} table {table:2d} row {row:05x} "
                          "word {word} entry {entry:016x}".format(**record))
            for completion in case.model.completions:
                print("completion {:016x}".format(completion))
        return 0

    for groups in options.groups:
        folder = os.path.join(options.out, "g{}".format(groups))
        for name, build in CASES.items():
            build(groups).write(folder, image=name != "workload")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
