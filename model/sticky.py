# ============================================================================
# sticky.py : expected value of the latched LOF bit
# ============================================================================

HCLK_PERIOD_PS   = 2000.0
LOF_SEEN_LATE_PS = 40 * HCLK_PERIOD_PS


class LofSeen:
    """STICKY[2] (LOF_SEEN) at a read, from the events before it.

    Events carry times in ps: LOF intervals of dfct_lof (first and last
    time high), clears (writes of 1 to bit 2), hresetn pulses and core
    resets. The hclk side sees a LOF up to LOF_SEEN_LATE_PS late, so a read
    can only be predicted outside that window. expected() gives 1, 0, or
    None where the interface allows either value.
    """

    def __init__(self):
        self.lofs = []
        self.clears = []
        self.host_resets = []
        self.core_resets = []

    def lof(self, start, end=None):
        self.lofs.append((start, start if end is None else end))

    def clear(self, time):
        self.clears.append(time)

    def host_reset(self, time):
        self.host_resets.append(time)

    def core_reset(self, time):
        self.core_resets.append(time)

    def expected(self, read):
        # The bit restarts at the last clear or hresetn before the read
        cleared = max([t for t in self.clears + self.host_resets if t <= read], default=None)

        surely = False
        maybe = False
        for start, end in self.lofs:
            if start > read:
                continue
            dropped = any(end < reset <= end + LOF_SEEN_LATE_PS for reset in self.core_resets
                          if reset <= read)
            seen_by = start + LOF_SEEN_LATE_PS
            if cleared is None or end >= cleared:
                # High at or after the restart: set, once the hclk side has it
                if seen_by <= read and not dropped:
                    surely = True
                else:
                    maybe = True
            elif end + LOF_SEEN_LATE_PS >= cleared:
                # Ended just before the restart: a late copy, or the first
                # copy after hresetn, may set it again
                maybe = True

        if surely:
            return 1
        if maybe:
            return None
        return 0
