# Expected output of flow/eco/cone_patch.py on frozen.v and patched.v, header
# lines left out: u_change.r takes n2 | b, reusing the frozen NAND _2_, and
# the new register u_new.r toggles
eco_net {n3}
eco_net {q3n}
eco_cell {_13_} OR2x2_ASAP7_75t_L {A {pin _2_ Y} B {port b} Y {net n3}}
eco_register {u_new.r$_DFF_P_} DFFHQNx1_ASAP7_75t_L {net q3n} {q3n}
eco_rewire {u_change.r$_DFF_P_} {net n3}
