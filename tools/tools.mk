# Tool commands used by the Makefile
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
OPENROAD ?= openroad
SIGNOFF ?= signoff
