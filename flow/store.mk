# context store rows and channel widths (um), derived in the plan's floorplan section
export STORE_ROWS ?= split
export STORE_BANK_CHANNEL = 24.0
export STORE_HISTORY_CHANNEL = 18.5
export STORE_CLOCK_OPENING = 19.0
export EGRESS_CHANNEL = 24.0
