# Timer settings of the layout tool

# Time each cell arc alone, as sign-off's timer does. With joint inputs on, the layout tool timed a full adder
# from CON to SN, an arc that the library lacks, and read the fetch's setup 8.2 ps under sign-off on the same
# parasitics (run 117).
set_joint_inputs 0
