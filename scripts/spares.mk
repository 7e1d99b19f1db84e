# Spare cells
# Included by the Makefile after scripts/checks.mk.
