u_admission.credits[0]
u_admission.credits[1]
u_capsule_buf.free_map[0]
u_capsule_buf.free_map[11]
u_capsule_buf.free_map[12]
u_capsule_buf.free_map[13]
u_capsule_buf.free_map[14]
u_capsule_buf.free_map[16]
u_capsule_buf.free_map[17]
u_capsule_buf.free_map[18]
u_capsule_buf.free_map[19]
u_capsule_buf.free_map[1]
u_capsule_buf.free_map[20]
u_capsule_buf.free_map[21]
u_capsule_buf.free_map[22]
u_capsule_buf.free_map[24]
u_capsule_buf.free_map[25]
u_capsule_buf.free_map[26]
u_capsule_buf.free_map[27]
u_capsule_buf.free_map[29]
u_capsule_buf.free_map[2]
u_capsule_buf.free_map[30]
u_capsule_buf.free_map[33]
u_capsule_buf.free_map[34]
u_capsule_buf.free_map[35]
u_capsule_buf.free_map[36]
u_capsule_buf.free_map[38]
u_capsule_buf.free_map[3]
u_capsule_buf.free_map[40]
u_capsule_buf.free_map[41]
u_capsule_buf.free_map[42]
u_capsule_buf.free_map[44]
u_capsule_buf.free_map[45]
u_capsule_buf.free_map[46]
u_capsule_buf.free_map[47]
u_capsule_buf.free_map[48]
u_capsule_buf.free_map[49]
u_capsule_buf.free_map[4]
u_capsule_buf.free_map[50]
u_capsule_buf.free_map[51]
u_capsule_buf.free_map[52]
u_capsule_buf.free_map[53]
u_capsule_buf.free_map[54]
u_capsule_buf.free_map[56]
u_capsule_buf.free_map[57]
u_capsule_buf.free_map[58]
u_capsule_buf.free_map[59]
u_capsule_buf.free_map[5]
u_capsule_buf.free_map[62]
u_capsule_buf.free_map[6]
u_capsule_buf.write_count[1]
u_capsule_buf.write_count[2]
u_capsule_buf.write_count[3]
u_capsule_buf.write_count[4]
u_capsule_buf.write_count[5]
u_capsule_buf.write_count[6]
u_capsule_buf.write_slot_free
u_capsule_in.ready_q
u_lid_pool.pool_level[0]
u_lid_pool.pool_level[10]
u_lid_pool.pool_level[1]
u_lid_pool.pool_level[2]
u_lid_pool.pool_level[3]
u_lid_pool.pool_level[4]
u_lid_pool.pool_level[5]
u_lid_pool.pool_level[6]
u_lid_pool.pool_level[7]
u_lid_pool.pool_level[8]
u_lid_pool.pool_level[9]
u_lid_pool.prefetch[0][3]
u_lid_pool.prefetch[0][5]
