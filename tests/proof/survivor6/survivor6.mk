# ------------------------------------------------------------------------------
# survivor6.mk : proof that mutant survivor 6 cannot be reached
# ------------------------------------------------------------------------------

# Mutant 6 moves the second sample of a landing pair in slot 10 of window 0,
# and only when the window shifts while it holds four or five pairs. Both
# targets check every window of the filter unit (xpic_filter) with each port a
# free input and a reset in the first cycle. Two assertions go into a copy of
# each window: no shift below six pairs, and the one-hot copy of the fill level
# equal to the level. Nothing under rtl/ is changed.
#
# survivor6_proof must prove all eight by abc pdr. survivor6_proof_fails runs
# the same checks by bounded model check on a copy whose sequencer starts a
# step on six pairs even after a shift, and passes only if that copy fails the
# shift assertion. A time-out, an undecided property, a tool error or a changed
# count of assertions fails either target. Neither runs in CI.

SURVIVOR6_DIR ?= build/proof/survivor6

.PHONY: survivor6_proof survivor6_proof_fails

survivor6_proof:
	python3 tests/proof/survivor6/run.py prove --out $(SURVIVOR6_DIR)

survivor6_proof_fails:
	python3 tests/proof/survivor6/run.py fails --out $(SURVIVOR6_DIR)
