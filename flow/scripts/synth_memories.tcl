# Map each inferred register array to flip-flops word by word, right after the sources
# are read. Synthesis would otherwise merge the watchdog's read ports by address and
# widen its arrays (eight 33-bit beat words into two of 132 bits), so that a flop named
# entry_beat[1][0] held bit 33 of entry 0. Mapped here, every flop keeps the RTL's
# array index and bit, entry_beat[ENTRY][BIT].
memory_collect
memory_map
