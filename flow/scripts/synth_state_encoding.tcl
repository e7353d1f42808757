# Every register keeps the RTL's encoding. Yosys would recode each state
# machine to one-hot under the register's old name, and the comparison with
# the RTL then pairs one-hot bits with binary ones.
setattr -set fsm_encoding "\"none\"" t:\$*dff* %co1:+\[Q\] w:* %i
