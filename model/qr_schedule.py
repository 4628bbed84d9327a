"""Cycle model of the QR array's row scheduler, R-RAM ports included.

The model runs the same schedule as dpd_qr_array, cycle by cycle, and
carries the values through it with the functions of qr_numerics, so the R
that it leaves in its RAM models must equal fold_band's.  Cycle t makes its
decision from the state at the start of t; every write lands at the end of
its cycle, and a read sees only writes of earlier cycles.

Run as a script for the throughput figures at ROWS = 512.
"""

import argparse
import random

import qr_numerics as qr

TERMS = qr.TERMS
COLUMNS = qr.COLUMNS
SLOTS = 4  # rows in flight, two per band
CLEAR_WORDS = 115

# Offsets from an op's issue cycle I (read address in its register)
X_READ = 1  # row buffer read
OPERANDS = 2  # registered RAM data, c and s read
RESULT = 8  # cell output register; x' written back at the end of I + 8
WRITE = 9  # R write register
DIAG_READ = 6  # boundary diagonal read for the step that the op starts
BOUNDARY = 8  # boundary input
CS_READY = 7  # boundary output visible to the scheduler after B + 7
CS_WRITE = 9  # c and s written into the row's bank at the end of B + 9
DIAG_WRITE = 11  # diagonal write register at B + 11
LOOP = BOUNDARY + CS_READY + 2  # boundary input to the next step's input

# Diagonals held in the even-column RAMs; the other 15 go with the odd
# columns, so that each RAM of a band holds 115 elements.
DIAG_EVEN = (2, 6, 10, 14, 18)


# ADDRESS MAP

def column_base(j):
    """First address of column j in its RAM (column j holds rows 0 .. j-1)."""
    if j % 2 == 0:
        return (j // 2 - 1) * (j // 2)
    return ((j - 1) // 2) ** 2


def diagonal_cell(k):
    return 0 if k in DIAG_EVEN else 1


def diagonal_base(cell):
    return 110 if cell == 0 else 100


def element_place(k, j):
    """(cell, address) of element (k, j); RAM index is 2 cell + band."""
    if j == k:
        cell = diagonal_cell(k)
        if cell == 0:
            order = DIAG_EVEN.index(k)
        else:
            order = [d for d in range(TERMS) if d not in DIAG_EVEN].index(k)
        return cell, diagonal_base(cell) + order
    return j % 2, column_base(j) + k


def address_map():
    """{(cell, address): (k, j)}, checked for collisions and range."""
    places = {}
    for k in range(TERMS):
        for j in range(k, COLUMNS):
            place = element_place(k, j)
            assert place not in places, place
            assert 0 <= place[1] < CLEAR_WORDS
            places[place] = (k, j)
    return places


# SCHEDULE

class Slot:
    def __init__(self):
        self.valid = False
        self.loaded = False
        self.started = False
        self.bank = [None, None]  # kept over a new allocation


class Array:
    def __init__(self, band_rows, lam, rot_cells=2, slots=SLOTS, trace=False):
        assert rot_cells in (1, 2)
        assert len(band_rows[0]) == len(band_rows[1])
        self.band_rows = band_rows
        self.rows = len(band_rows[0])
        self.damping = qr.damping_value(lam)
        self.rot_cells = rot_cells
        self.slots = [Slot() for _ in range(slots)]
        self.trace = [] if trace else None
        self.ram = [[(0, 0)] * 128 for _ in range(4)]
        self.owner = {}  # (band, k, j) -> (row number, write cycle)
        self.events = {}
        self.masks = set()
        self.alloc = 0
        self.stream = 0  # data row elements accepted
        self.damping_rows = 0
        self.load_slot = None
        self.row_number = [0, 0]
        self.first_accept = None
        self.last_data_write = None
        self.rows_done = 0
        self.conflicts = 0
        self.absorbed = 0
        self.idle = 0
        self.steps = []  # (boundary input, next boundary input)
        self.boundary_of = {}

    def at(self, cycle, action, *args):
        self.events.setdefault(cycle, []).append((action, args))

    def ram_index(self, cell, band):
        return 2 * cell + band

    # row order: oldest slot first
    def age_order(self):
        count = len(self.slots)
        return [(self.alloc + i) % count for i in range(count)]

    def predecessor(self, index):
        slot = self.slots[index]
        if not slot.depends:
            return None
        return self.slots[(index - 2) % len(self.slots)]

    def rule_ok(self, index, step):
        """The older row of the band has issued every op of step."""
        before = self.predecessor(index)
        return before is None or before.step > step

    def next_columns(self, slot):
        if self.rot_cells == 2:
            return list(slot.next)
        return [slot.next[0]]

    def first_done(self, slot):
        if slot.step == TERMS - 1:
            return True
        first = slot.step + 1
        if self.rot_cells == 2:
            return slot.next[first % 2] > first
        return slot.next[0] > first

    def op_ready(self, slot, column):
        if column > TERMS:
            return False
        return not slot.busy[column]

    def ram_free(self, slot, column, cycle):
        return (self.ram_index(column % 2, slot.band), cycle) not in self.masks

    # one cycle of decisions
    def decide(self, t):
        issue = t + 1
        order = self.age_order()
        ops = []
        event = None

        # boundary event: first op of a step, else a row start
        for index in order:
            slot = self.slots[index]
            if not (slot.valid and slot.started):
                continue
            if not slot.ready[slot.step % 2] or slot.step == TERMS - 1:
                continue
            if self.first_done(slot):
                continue
            first = slot.step + 1
            if not self.op_ready(slot, first):
                continue
            if not self.ram_free(slot, first, issue):
                continue
            if not self.rule_ok(index, slot.step + 1):
                continue
            event = ('first', index)
            cell = first % 2 if self.rot_cells == 2 else 0
            ops.append((cell, index, first))
            break
        if event is None:
            for index in order:
                slot = self.slots[index]
                if slot.valid and slot.loaded and not slot.started:
                    if self.rule_ok(index, slot.start_step):
                        event = ('start', index)
                    break

        # remaining cells, oldest ready row first
        used = {cell for cell, _, _ in ops}
        for cell in range(self.rot_cells):
            if cell in used:
                continue
            choice = None
            blocked = False
            for index in order:
                slot = self.slots[index]
                if not (slot.valid and slot.started):
                    continue
                if not slot.ready[slot.step % 2] or not self.first_done(slot):
                    continue
                column = slot.next[cell]
                if not self.op_ready(slot, column):
                    continue
                if not self.ram_free(slot, column, issue):
                    blocked = True
                    continue
                choice = (cell, index, column)
                break
            if blocked:
                self.conflicts += 1
                if choice is not None:
                    self.absorbed += 1
            if choice is not None:
                ops.append(choice)
            elif self.any_started():
                self.idle += 1
        return event, ops

    def any_started(self):
        return any(s.valid and s.started for s in self.slots)

    # register updates of a decision
    def commit(self, t, event, ops):
        issue = t + 1
        if event is not None:
            kind, index = event
            slot = self.slots[index]
            step = slot.step + 1 if kind == 'first' else slot.start_step
            cell = diagonal_cell(step)
            ram = self.ram_index(cell, slot.band)
            self.masks.add((ram, issue + DIAG_READ))
            self.masks.add((ram, issue + DIAG_WRITE + BOUNDARY - WRITE))
            if kind == 'start':
                slot.started = True
                self.reset_columns(slot)
                self.at(issue + BOUNDARY - 1, 'start_x', index)
            self.at(issue + DIAG_READ, 'diag_read', index, step, ram)
        for cell, index, column in ops:
            slot = self.slots[index]
            step = slot.step
            ram = self.ram_index(column % 2, slot.band)
            slot.busy[column] = True
            first = column == step + 1 and step < TERMS - 1
            final = step == TERMS - 1
            if self.trace is not None:
                self.trace.append((issue, cell, index, step, column))
            self.at(issue, 'read', index, step, column, ram, first, final)
            if self.rot_cells == 2:
                slot.next[cell] += 2
            else:
                slot.next[0] += 1
        for index, slot in enumerate(self.slots):
            if slot.valid and slot.started and self.step_issued(slot):
                if slot.step == TERMS - 1:
                    slot.issuing = False
                    continue
                slot.ready[slot.step % 2] = False
                slot.step += 1
                self.reset_columns(slot)

    def step_issued(self, slot):
        if not slot.issuing:
            return False
        return all(c > TERMS for c in self.next_columns(slot))

    def reset_columns(self, slot):
        first = slot.step + 1
        if self.rot_cells == 2:
            slot.next = [first + (first % 2), first + 1 - (first % 2)]
        else:
            slot.next = [first]

    # row stream and damping rows
    def load(self, t):
        if self.load_slot is None:
            slot_index = self.alloc
            slot = self.slots[slot_index]
            if slot.valid:
                return
            if self.stream < 2 * self.rows * COLUMNS:
                self.load_slot = slot_index
                self.allocate(slot_index, t)
                slot.damping = False
                slot.start_step = 0
                if self.first_accept is None:
                    self.first_accept = t
            elif self.damping_rows < 2 * TERMS:
                self.allocate(slot_index, t)
                band = self.damping_rows % 2
                assert band == slot.band
                slot.damping = True
                slot.start_step = self.damping_rows // 2
                slot.step = slot.start_step
                self.at(t, 'loaded', slot_index)
                self.damping_rows += 1
                return
            else:
                return
        slot = self.slots[self.load_slot]
        row = self.stream // COLUMNS
        column = self.stream % COLUMNS
        band = row % 2
        slot.x[column] = self.band_rows[band][row // 2][column]
        self.stream += 1
        if column == COLUMNS - 1:
            self.at(t, 'loaded', self.load_slot)
            self.load_slot = None

    def allocate(self, index, t):
        slot = self.slots[index]
        count = len(self.slots)
        before = self.slots[(index - 2) % count]
        slot.valid = True
        slot.loaded = False
        slot.started = False
        slot.issuing = True
        slot.depends = before.valid
        slot.band = index % 2
        slot.number = self.row_number[slot.band]
        self.row_number[slot.band] += 1
        slot.step = 0
        slot.ready = [False, False]
        slot.busy = [False] * COLUMNS
        slot.x = [(0, 0)] * COLUMNS
        slot.next = [0, 0]
        self.alloc = (index + 1) % count

    # pipeline actions at the end of their cycle
    def run_events(self, t):
        actions = self.events.pop(t, [])
        reads = [a for a in actions if a[0] in ('read', 'diag_read')]
        ram_reads = set()
        for action, args in reads:
            ram = args[-1] if action == 'diag_read' else args[3]
            assert ram not in ram_reads, ('read port', t, ram)
            ram_reads.add(ram)
        ram_writes = set()
        for action, args in actions:
            if action == 'write':
                assert args[0] not in ram_writes, ('write port', t, args[0])
                ram_writes.add(args[0])
        for action, args in actions:
            getattr(self, 'do_' + action)(t, *args)

    def check_order(self, band, k, j, number, t, write):
        key = (band, k, j)
        if write:
            self.owner[key] = (number, t)
            return
        last = self.owner.get(key)
        expected = 0 if last is None else last[0] + 1
        assert number == expected, ('order', key, number, last)
        assert last is None or last[1] < t, ('read before write', key, t)

    def place(self, k, j, band):
        cell, address = element_place(k, j)
        return self.ram_index(cell, band), address

    def do_read(self, t, index, step, column, ram, first, final):
        slot = self.slots[index]
        ram_check, address = self.place(step, column, slot.band)
        assert ram_check == ram
        self.read_addresses.append((ram, address))
        self.check_order(slot.band, step, column, slot.number, t, False)
        value = self.ram[ram][address]
        self.at(t + X_READ, 'x_read', index, step, column, ram, address, value,
                first, final)

    def do_x_read(self, t, index, step, column, ram, address, r, first, final):
        slot = self.slots[index]
        x = slot.x[column]
        band, number = slot.band, slot.number
        data = not slot.damping
        if final:
            slot.valid = False
            after = self.slots[(index + 2) % len(self.slots)]
            if after.valid:
                after.depends = False
        self.at(t + OPERANDS - X_READ, 'operands', index, step, column, ram,
                address, r, x, first, final, band, number, data)

    def do_operands(self, t, index, step, column, ram, address, r, x, first,
                    final, band, number, data):
        slot = self.slots[index]
        c, s = slot.bank[step % 2]
        r_new, x_new = qr.rotate(c, s, r, x)
        issue = t - OPERANDS
        if not final:
            self.at(issue + RESULT, 'x_write', index, column, x_new)
        if first:
            self.at(issue + BOUNDARY, 'boundary_x', index, step + 1, x_new)
        self.at(issue + WRITE, 'write', ram, address, r_new, band, step,
                column, number, final, data)

    def do_x_write(self, t, index, column, x_new):
        slot = self.slots[index]
        slot.x[column] = x_new
        slot.busy[column] = False

    def do_start_x(self, t, index):
        slot = self.slots[index]
        if slot.damping:
            x = (self.damping, 0)
        else:
            x = slot.x[0]
        self.at(t + 1, 'boundary_x', index, slot.start_step, x)

    def do_diag_read(self, t, index, step, ram):
        slot = self.slots[index]
        ram_check, address = self.place(step, step, slot.band)
        assert ram_check == ram
        self.read_addresses.append((ram, address))
        self.check_order(slot.band, step, step, slot.number, t, False)
        self.pending_diag[(index, step)] = self.ram[ram][address][0]

    def do_boundary_x(self, t, index, step, x):
        slot = self.slots[index]
        r = self.pending_diag.pop((index, step))
        c, s, r_new = qr.boundary(r, x)
        previous = self.boundary_of.get((index, slot.number, step - 1))
        if previous is not None:
            self.steps.append((previous, t))
        self.boundary_of[(index, slot.number, step)] = t
        self.at(t + CS_READY, 'cs_ready', index, step)
        self.at(t + CS_WRITE, 'cs_write', index, step, c, s)
        ram, address = self.place(step, step, slot.band)
        self.at(t + DIAG_WRITE, 'write', ram, address, (r_new, 0), slot.band,
                step, step, slot.number, False, not slot.damping)

    def do_cs_ready(self, t, index, step):
        self.slots[index].ready[step % 2] = True

    def do_cs_write(self, t, index, step, c, s):
        self.slots[index].bank[step % 2] = (c, s)

    def do_loaded(self, t, index):
        self.slots[index].loaded = True

    def do_write(self, t, ram, address, value, band, k, j, number, final,
                 data):
        self.ram[ram][address] = value
        self.write_addresses.append((ram, address))
        self.check_order(band, k, j, number, t, True)
        if final:
            self.rows_done += 1
            if data:
                self.last_data_write = t

    def run(self, limit=10 ** 7):
        total = 2 * (self.rows + TERMS)
        self.pending_diag = {}
        t = 0
        while self.rows_done < total:
            assert t < limit, 'no progress'
            event, ops = self.decide(t)
            self.commit(t, event, ops)
            self.load(t)
            self.read_addresses = []
            self.write_addresses = []
            self.run_events(t)
            for read in self.read_addresses:
                assert read not in self.write_addresses, ('same cycle', t)
            t += 1
        self.end = t
        return self

    # results
    def fold_cycles(self):
        return self.last_data_write - self.first_accept + 1

    def row_cycles(self):
        return self.fold_cycles() / (2 * self.rows)

    def r_factor(self, band):
        r = qr.zero_r()
        for k in range(TERMS):
            for j in range(k, COLUMNS):
                ram, address = self.place(k, j, band)
                r[k][j] = self.ram[ram][address]
        return r

    def loop(self):
        return min(b - a for a, b in self.steps)


def random_rows(rows, seed, sigma=0.15):
    rng = random.Random(seed)
    band_rows = []
    for _ in range(2):
        band = []
        for _ in range(rows):
            band.append([(qr.sat(int(rng.gauss(0, sigma) * 2 ** 17), 18),
                          qr.sat(int(rng.gauss(0, sigma) * 2 ** 17), 18))
                         for _ in range(COLUMNS)])
        band_rows.append(band)
    return band_rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--rows', type=int, default=512)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--lam', type=int, default=0x400)
    parser.add_argument('--check', action='store_true',
                        help='compare R with fold_band')
    args = parser.parse_args()
    address_map()
    band_rows = random_rows(args.rows, args.seed)
    for rot_cells in (2, 1):
        array = Array(band_rows, args.lam, rot_cells).run()
        print('ROT_CELLS %d: fold_cycles %d row_cycles %.2f loop %d '
              'conflicts %d absorbed %d idle cell-cycles %d'
              % (rot_cells, array.fold_cycles(), array.row_cycles(),
                 array.loop(), array.conflicts, array.absorbed, array.idle))
        if args.check:
            for band in range(2):
                expected = qr.fold_band(band_rows[band], args.lam)
                assert array.r_factor(band) == expected, 'band %d' % band
            print('  R equals fold_band in both bands')


if __name__ == '__main__':
    main()
