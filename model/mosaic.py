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

# A first line is a scan line ahead of a line that is not first when it was completed this many cycles later
OLD_AGE = 1024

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
        self.kept = [False] * PARTITIONS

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

    def accept(self, stream, data, line_start, subfield_end, cycle=0):
        self.partitions[stream].accept(data, line_start, subfield_end, cycle)
        self.assemble()

    # ROWS

    def assemble(self):
        while all(self.taken[g] < len(self.partitions[g].lines) for g in range(PARTITIONS)):
            heads = [self.partitions[g].lines[self.taken[g]] for g in range(PARTITIONS)]
            first = [line.first for line in heads]
            misaligned = any(first) and not all(first)
            use = [True] * PARTITIONS
            if misaligned:
                self.misaligned_rows = min(self.misaligned_rows + 1, COUNTER_MAX)
                if self.first_lines_ahead(heads) or self.first_line_kept(first):
                    use = [not line_first for line_first in first]
            self.send_row(heads, use, misaligned)
            self.kept = [not used for used in use]
            for g in range(PARTITIONS):
                if use[g]:
                    self.taken[g] += 1

    @staticmethod
    def first_lines_ahead(heads):
        # Lines reach the row buffer a nearly constant partition latency after they close at the inputs, so
        # the done cycles stand in for the cycles at which the lines are complete in the row buffer.
        first_done = [line.done_cycle for line in heads if line.first]
        other_done = [line.done_cycle for line in heads if not line.first]
        return max(first_done) - min(other_done) >= OLD_AGE

    def first_line_kept(self, first):
        # The others' packers may have been held behind a kept line, so their lines come late and the done
        # cycles no longer show which lines are ahead.
        return 1 <= sum(first) <= 2 and any(first[g] and self.kept[g] for g in range(PARTITIONS))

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
