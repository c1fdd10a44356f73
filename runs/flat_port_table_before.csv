check,instance,group,ports,slack,port,scene,outside,inside,budget,margin,over
setup,u_engine0,hin_*,450,489.6,hin_data[183],func SS,309.6,170.8,250,-59.6,18
setup,u_engine0,hout_*,514,231.4,hout_data[254],func SS,496.0,242.6,250,-246.0,419
setup,u_engine0,cfg_* in,14,563.5,cfg_freeze,func SS,214.2,192.4,250,35.8,0
setup,u_engine0,cfg_* out,33,547.5,cfg_ring_valid,func SS,225.1,197.4,250,24.9,0
setup,u_engine0,rst_n,1,628.9,rst_n,func SS,172.9,168.2,250,77.1,0
setup,u_engine0,scan in,4,373.1,scan_in[0],func SS,423.1,149.0,250,-173.1,4
setup,u_engine0,scan_out,4,290.1,scan_out[3],func SS,439.2,237.4,250,-189.2,4
setup,u_engine1,hin_*,514,223.5,hin_data[351],func SS,578.9,167.6,250,-328.9,375
setup,u_engine1,hout_*,514,223.9,hout_valid,func SS,470.2,275.9,250,-220.2,1
setup,u_engine1,cfg_* in,14,344.6,cfg_freeze,func SS,440.8,184.6,250,-190.8,3
setup,u_engine1,cfg_* out,33,248.7,cfg_ring_data[15],func SS,528.8,192.5,250,-278.8,32
setup,u_engine1,rst_n,1,572.3,rst_n,func SS,229.2,168.5,250,20.8,0
setup,u_engine1,scan in,4,237.2,scan_in[3],func SS,561.9,170.9,250,-311.9,4
setup,u_engine1,scan_out,4,214.0,scan_out[0],func SS,454.8,301.2,250,-204.8,4
setup,u_engine2,hin_*,514,507.1,hin_data[162],func SS,283.6,179.4,250,-33.6,1
setup,u_engine2,hout_*,514,160.4,hout_data[450],func SS,569.5,240.1,250,-319.5,435
setup,u_engine2,cfg_* in,14,285.2,cfg_freeze,func SS,471.0,213.8,250,-221.0,1
setup,u_engine2,cfg_* out,33,134.1,cfg_ring_valid,func SS,621.4,214.6,250,-371.4,32
setup,u_engine2,rst_n,1,609.4,rst_n,func SS,187.0,173.6,250,63.0,0
setup,u_engine2,scan in,4,205.1,scan_in[0],func SS,602.4,162.5,250,-352.4,4
setup,u_engine2,scan_out,4,215.8,scan_out[3],func SS,524.3,229.9,250,-274.3,4
setup,u_engine3,hin_*,514,240.7,hin_data[149],func SS,537.8,187.8,250,-287.8,362
setup,u_engine3,hout_*,450,297.3,hout_data[42],func SS,364.4,247.9,250,-114.4,279
setup,u_engine3,cfg_* in,14,598.8,cfg_offset[3],func SS,183.0,188.2,250,67.0,0
setup,u_engine3,cfg_* out,33,619.6,cfg_ring_valid,func SS,167.2,183.2,250,82.8,0
setup,u_engine3,rst_n,1,615.4,rst_n,func SS,183.1,171.6,250,66.9,0
setup,u_engine3,scan in,4,175.6,scan_in[3],func SS,595.2,199.2,250,-345.2,4
setup,u_engine3,scan_out,4,332.6,scan_out[2],func SS,333.7,274.5,250,-83.7,4
hold,u_engine0,hin_*,450,30.5,hin_data[406],func FF,3.8,42.8,0,3.8,0
hold,u_engine0,hout_*,514,79.5,hout_data[511],func SS,29.1,277.5,0,29.1,0
hold,u_engine0,cfg_* in,14,53.1,cfg_ring_address[5],func FF,19.0,54.2,0,19.0,0
hold,u_engine0,cfg_* out,33,56.6,cfg_ring_data[0],func SS,6.0,90.7,0,6.0,0
hold,u_engine0,rst_n,1,57.6,rst_n,func FF,17.3,48.2,0,17.3,0
hold,u_engine0,scan in,4,129.2,scan_in[3],func FF,76.9,60.2,0,76.9,0
hold,u_engine0,scan_out,4,195.3,scan_out[0],func FF,124.3,86.5,0,124.3,0
hold,u_engine1,hin_*,514,55.0,hin_data[61],func FF,12.8,50.4,0,12.8,0
hold,u_engine1,hout_*,514,71.4,hout_data[509],func SS,-6.4,254.4,0,-6.4,10
hold,u_engine1,cfg_* in,14,75.1,cfg_ring_address[4],func FF,33.2,49.8,0,33.2,0
hold,u_engine1,cfg_* out,33,90.7,cfg_ring_data[0],func FF,56.1,42.6,0,56.1,0
hold,u_engine1,rst_n,1,82.9,rst_n,func FF,42.0,48.8,0,42.0,0
hold,u_engine1,scan in,4,204.2,scan_in[2],func FF,145.9,66.4,0,145.9,0
hold,u_engine1,scan_out,4,218.1,scan_out[2],func FF,160.5,65.6,0,160.5,0
hold,u_engine2,hin_*,514,45.2,hin_data[392],func FF,14.7,38.5,0,14.7,0
hold,u_engine2,hout_*,514,80.8,hout_data[7],func SS,8.9,174.3,0,8.9,0
hold,u_engine2,cfg_* in,14,58.3,cfg_ring_read,func FF,22.9,49.1,0,22.9,0
hold,u_engine2,cfg_* out,33,97.2,cfg_ring_data[0],func FF,65.2,40.0,0,65.2,0
hold,u_engine2,rst_n,1,65.6,rst_n,func FF,23.1,50.6,0,23.1,0
hold,u_engine2,scan in,4,131.4,scan_in[3],func FF,77.6,61.8,0,77.6,0
hold,u_engine2,scan_out,4,232.0,scan_out[0],func FF,157.0,84.6,0,157.0,0
hold,u_engine3,hin_*,514,42.1,hin_data[504],func FF,8.7,47.4,0,8.7,0
hold,u_engine3,hout_*,450,53.8,hout_data[192],func SS,6.8,101.9,0,6.8,0
hold,u_engine3,cfg_* in,14,46.5,cfg_ring_address[6],func FF,13.6,47.4,0,13.6,0
hold,u_engine3,cfg_* out,33,47.9,cfg_ring_data[1],func SS,-6.8,85.8,0,-6.8,24
hold,u_engine3,rst_n,1,63.4,rst_n,func FF,21.8,49.6,0,21.8,0
hold,u_engine3,scan in,4,137.9,scan_in[0],func FF,89.0,56.9,0,89.0,0
hold,u_engine3,scan_out,4,188.7,scan_out[0],func FF,126.9,86.2,0,126.9,0
