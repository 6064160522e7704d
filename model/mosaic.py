from collections import namedtuple

from partition import BEAMLETS, COUNTER_MAX, FILL_RECORD, LINE_PIXELS, Partition

PARTITIONS = 4
ROW_BEAMLETS = PARTITIONS * BEAMLETS
HEADER_WORDS = ROW_BEAMLETS // 2
MAX_ROW_LENGTH = 16384

# TOP REGISTERS
ID = 0x0000
ROW_LENGTH = 0x0002
FILL = 0x0003
MISALIGNED_ROWS = 0x0004
ROW_COUNT = 0x0005
FIRST_BASE = 0x0100
WIDTH_BASE = 0x0200
COLUMN_BASE = 0x0300
PARTITION_BASE = 0x1000

HEADER_FLAG = 1 << 66
ROW_END_FLAG = 1 << 65
ROW_START_FLAG = 1 << 64

Row = namedtuple("Row", "use numbers misaligned")


class Mosaic:
    def __init__(self, lags=9):
        self.partitions = [Partition(lags) for _ in range(PARTITIONS)]
        self.words = []
        self.rows = []
        self.reset()

    def reset(self):
        for partition in self.partitions:
            partition.reset()
        self.row_length = MAX_ROW_LENGTH
        self.fill = 0
        self.first = [0] * ROW_BEAMLETS
        self.width = [LINE_PIXELS] * ROW_BEAMLETS
        self.column = [LINE_PIXELS * beamlet for beamlet in range(ROW_BEAMLETS)]
        self.misaligned_rows = 0
        self.row_count = 0
        self.taken = [len(partition.lines) for partition in self.partitions]
        self.counts = [0] * PARTITIONS
        self.in_round = [False] * PARTITIONS
        self.starts = []
        self.cycle = None

    # REGISTERS

    def write_register(self, address, data):
        if address >= PARTITION_BASE:
            group = (address - PARTITION_BASE) >> 8
            if group < PARTITIONS:
                self.partitions[group].write_register(address & 0xFF, data)
        elif address == ROW_LENGTH:
            self.row_length = min(max(data, 1), MAX_ROW_LENGTH)
        elif address == FILL:
            self.fill = data & 0xFF
        elif address == MISALIGNED_ROWS:
            self.misaligned_rows = 0
        elif FIRST_BASE <= address < FIRST_BASE + ROW_BEAMLETS:
            self.first[address - FIRST_BASE] = data & 0x1FF
        elif WIDTH_BASE <= address < WIDTH_BASE + ROW_BEAMLETS:
            self.width[address - WIDTH_BASE] = min(data, LINE_PIXELS)
        elif COLUMN_BASE <= address < COLUMN_BASE + ROW_BEAMLETS:
            self.column[address - COLUMN_BASE] = data & 0x3FFF

    # DETECTOR STREAMS

    # Words come in time order. The line starts of one cycle are counted together, and rows are decided once
    # every word of the cycle is in, so end_cycle must also follow the last word and come before a reset.
    def accept(self, stream, data, line_start, subfield_end, cycle):
        if cycle != self.cycle:
            self.end_cycle()
            self.cycle = cycle
        if line_start:
            self.starts.append(stream)
        self.partitions[stream].accept(data, line_start, subfield_end, cycle)

    def end_cycle(self):
        self.count_starts()
        self.assemble()

    # LINE ORDER

    def count_starts(self):
        starts = set(self.starts)
        self.starts = []
        if any(self.in_round[g] for g in starts):
            self.close_round()
        for g in starts:
            self.in_round[g] = True
        if all(self.in_round):
            self.close_round()

    def close_round(self):
        for g in range(PARTITIONS):
            if self.in_round[g]:
                self.counts[g] += 1
        self.in_round = [False] * PARTITIONS

    # ROWS

    def assemble(self):
        while all(self.taken[g] < len(self.partitions[g].lines) for g in range(PARTITIONS)):
            heads = [self.partitions[g].lines[self.taken[g]] for g in range(PARTITIONS)]
            first = [line.first for line in heads]
            misaligned = any(first) and not all(first)
            use = [True] * PARTITIONS
            if misaligned:
                self.misaligned_rows = min(self.misaligned_rows + 1, COUNTER_MAX)
                if self.first_line_later(first):
                    use = [not line_first for line_first in first]
            self.send_row(heads, use, misaligned)
            for g in range(PARTITIONS):
                if use[g]:
                    self.taken[g] += 1
                    self.counts[g] -= 1

    # The top decides a row only at row start, when more rounds may have closed. They add to every partition
    # alike, so the order holds unless a line start is missed or added in between.
    def first_line_later(self, first):
        first_counts = [self.counts[g] for g in range(PARTITIONS) if first[g]]
        other_counts = [self.counts[g] for g in range(PARTITIONS) if not first[g]]
        return min(first_counts) < max(other_counts)

    def send_row(self, heads, use, misaligned):
        records = []
        for beamlet in range(ROW_BEAMLETS):
            group, local = divmod(beamlet, BEAMLETS)
            records.append(heads[group].records[local] if use[group] else FILL_RECORD)

        row_words = (self.row_length + 7) // 8
        columns = [self.fill] * (8 * row_words)
        end = 0
        for beamlet in range(ROW_BEAMLETS):
            group, local = divmod(beamlet, BEAMLETS)
            width = min(self.width[beamlet], LINE_PIXELS - self.first[beamlet])
            source = self.first[beamlet]
            start = self.column[beamlet]
            if start < end:
                cut = end - start
                source += cut
                width = max(width - cut, 0)
                start = end
            pixels = heads[group].output[local]
            for offset in range(width):
                column = start + offset
                if column < self.row_length:
                    columns[column] = pixels[source + offset] if use[group] else self.fill
            if width > 0:
                end = start + width

        words = []
        for index in range(HEADER_WORDS):
            flags = HEADER_FLAG | (ROW_START_FLAG if index == 0 else 0)
            words.append(flags | records[2 * index + 1] << 32 | records[2 * index])
        for index in range(row_words):
            word = 0
            for i in range(8):
                word |= columns[8 * index + i] << (8 * i)
            words.append((ROW_END_FLAG if index == row_words - 1 else 0) | word)

        self.words.extend(words)
        self.rows.append(Row(tuple(use), [line.number for line in heads], misaligned))
        self.row_count = (self.row_count + 1) & 0xFFFF
