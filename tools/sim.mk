# the simulator as the checks under scripts/ run it: four states, netlists without their timing
SIM_RUN = $(SIM) sim --timescale 1ns/1ps --threads 3
SIM_GATE_FLAGS = -nospecify
export SIM_RUN SIM_GATE_FLAGS
