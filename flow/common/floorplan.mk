# Main sizes of both levels and both revisions, in um. The derivation is in
# the specification. Widths are multiples of the M5 pitch (0.048) and heights
# of the row height (0.27). The two revisions' outlines differ by a multiple of
# 8.64 um, so that the side pins keep their tracks counted from the north edge.
# Lane corners sit on a 0.144 um grid, where both the M3 and the M5 pins of the
# lane meet tracks of the top.

export LANE_WIDTH = 169.248
LANE_HEIGHT_a = 186.84
LANE_HEIGHT_b = 167.13
SPINE_a = 65.34
SPINE_b = 52.92
export CHANNEL = 8.016
export EDGE_X = 1.728
export EDGE_Y = 0.54
export DIE_WIDTH = 704.496

export LANE_HEIGHT = $(LANE_HEIGHT_$(REVISION))
export SPINE = $(SPINE_$(REVISION))

# West and east pins of the top lie in the band, counted from the north edge,
# that the spines of both revisions cover.
export PIN_BAND = $(shell awk "BEGIN { \
	print $(EDGE_Y) + ($(LANE_HEIGHT_a) > $(LANE_HEIGHT_b) ? $(LANE_HEIGHT_a) : $(LANE_HEIGHT_b)), \
	$(EDGE_Y) + ($(LANE_HEIGHT_a) + $(SPINE_a) < $(LANE_HEIGHT_b) + $(SPINE_b) ? \
		$(LANE_HEIGHT_a) + $(SPINE_a) : $(LANE_HEIGHT_b) + $(SPINE_b)) }")
