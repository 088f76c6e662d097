# ============================================================
# space.mk  Free space before a sign-off run
# ============================================================
# A whole run writes, for each layout, 2.3 to 2.7 GB of layout and 1.9 to
# 2.3 GB of sign-off output into the build folder: about 30 GB for releases
# 1.0 to 1.4.1 (34 GB in run 27) and about 5 GB more for release 2.0. A disk that fills in the
# middle of the run stops checks on their writes, so the run checks first
# that the file system holding the build folder has room for all of it,
# with a margin. The folder must exist (make signoff creates it first). The
# bad case asks for 1,000 GB above the free space and names a folder that
# does not exist, and the check must fail on both.
SIGNOFF_SPACE_GB  ?= 45
SIGNOFF_SPACE_DIR ?= build

.PHONY: check-space check-space-bad
check-space:
	@sh scripts/check_space.sh $(SIGNOFF_SPACE_GB) $(SIGNOFF_SPACE_DIR)

check-space-bad:
	@sh tests/cases/check_space_bad.sh $(SIGNOFF_SPACE_DIR)
