# Function checks of the project's own

.PHONY: reset-xcheck

# four-state reset run of mce_top in Icarus
reset-xcheck:
	bash scripts/reset_xcheck.sh
