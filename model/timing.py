STEP = 32                # cycles per step at full rate
LAYER_CYCLES = 8
READ_TO_READABLE = 14    # a group read at cycle n is readable again from n + 14
WRITE_OFFSET = 14        # macro latch of the write for a read at n
LAG = 4                  # receiver step start after the sender's
HOP = 2                  # output register to input register
B2_SLOTS = (0, 1, 2, 3, 7)
RECORD_BEAT_CYCLES = (2, 3, 4)        # hout edges of a layer's record beats, from 8l
RECORD_WRITE_CYCLES = (14, 15, 16)    # check-message macro latches of a layer's writes, from 8l
RECORD_READ_CYCLES = (1, 2, 3)        # check-message macro latches of a layer's reads, from 8l
RECORD_SLOTS = 5
RECORD_WORDS = 12
RECORD_AGE = 3           # steps from writing a record to reading it for the hand-off
RECORD_MACRO_WORDS = 64
POSTERIOR_BEAT_OFFSET = 14   # hout edge of a B2 slot's posterior beat, from its read cycle
FREE_SPACING = 40        # a step start 33 to 39 cycles after the last one collides
LONGEST_SPACING = 80


def read_cycle(layer, slot):
    return LAYER_CYCLES * layer + slot
