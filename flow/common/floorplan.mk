# Main sizes of both levels and both revisions, in um. The derivation is in
# the specification. Widths are multiples of the M5 pitch (0.048) and
# heights of the row height (0.27).

export LANE_WIDTH = 173.184
LANE_HEIGHT_a = 191.43
LANE_HEIGHT_b = 173.61
SPINE_a = 66.06
SPINE_b = 56.772
export CHANNEL = 8.016
export EDGE_X = 1.632
export EDGE_Y = 0.54
export DIE_WIDTH = 720.048

export LANE_HEIGHT = $(LANE_HEIGHT_$(REVISION))
export SPINE = $(SPINE_$(REVISION))

# West and east pins of the top lie in the band, counted from the north edge,
# that the spines of both revisions cover.
export PIN_BAND = $(shell awk "BEGIN { \
	print $(EDGE_Y) + ($(LANE_HEIGHT_a) > $(LANE_HEIGHT_b) ? $(LANE_HEIGHT_a) : $(LANE_HEIGHT_b)), \
	$(EDGE_Y) + ($(LANE_HEIGHT_a) + $(SPINE_a) < $(LANE_HEIGHT_b) + $(SPINE_b) ? \
		$(LANE_HEIGHT_a) + $(SPINE_a) : $(LANE_HEIGHT_b) + $(SPINE_b)) }")
