# carry-ins of the ten coefficient adders, tied low in the base
u_lane0.offset_carry_in
u_lane0.harmonic[0].sin_carry_in
u_lane0.harmonic[0].cos_carry_in
u_lane0.harmonic[1].sin_carry_in
u_lane0.harmonic[1].cos_carry_in
u_lane1.offset_carry_in
u_lane1.harmonic[0].sin_carry_in
u_lane1.harmonic[0].cos_carry_in
u_lane1.harmonic[1].sin_carry_in
u_lane1.harmonic[1].cos_carry_in
