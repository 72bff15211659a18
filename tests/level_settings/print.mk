# Added to the project's Makefile by check.sh: prints what a make of a level
# holds for a setting, and what that make's commands get in their environment.
print-%:
	@echo "$*=[$($*)] env=[$${$*}]"
