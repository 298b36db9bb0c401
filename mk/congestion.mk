# Congestion map of the top's global route

.PHONY: congestion-map

# Draw the overflowing gcell edges of the last global route over the die
congestion-map:
	python3 scripts/congestion_map.py --report $(TOP)/congestion.rpt --def $(TOP)/grt.def --out $(TOP)/congestion.png
