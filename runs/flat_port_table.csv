check,instance,group,ports,slack,port,scene,outside,inside,budget,margin,over
setup,u_engine0,hin_*,450,488.1,hin_data[203],func SS,320.4,161.5,600,279.6,0
setup,u_engine0,hout_*,514,353.1,hout_data[74],func SS,408.8,182.9,590,181.2,0
setup,u_engine0,cfg_* in,14,550.2,cfg_freeze,func SS,241.0,178.9,490,249.0,0
setup,u_engine0,cfg_* out,33,515.7,cfg_ring_valid,func SS,269.3,185.0,640,370.7,0
setup,u_engine0,rst_n,1,663.0,rst_n,func SS,163.2,143.7,250,86.8,0
setup,u_engine0,scan in,4,357.2,scan_in[0],func SS,424.6,149.1,620,195.4,0
setup,u_engine0,scan_out,4,315.9,scan_out[1],func SS,366.1,288.0,540,173.9,0
setup,u_engine1,hin_*,514,342.2,hin_data[27],func SS,473.6,154.2,600,126.4,0
setup,u_engine1,hout_*,514,348.4,hout_data[414],func SS,415.1,206.6,590,174.9,0
setup,u_engine1,cfg_* in,14,518.2,cfg_freeze,func SS,275.2,176.6,490,214.8,0
setup,u_engine1,cfg_* out,33,298.8,cfg_ring_valid,func SS,489.7,181.5,640,150.3,0
setup,u_engine1,rst_n,1,640.4,rst_n,func SS,182.2,147.3,250,67.8,0
setup,u_engine1,scan in,4,314.6,scan_in[2],func SS,506.6,114.8,620,113.4,0
setup,u_engine1,scan_out,4,229.3,scan_out[2],func SS,432.4,308.3,540,107.6,0
setup,u_engine2,hin_*,514,423.2,hin_data[414],func SS,375.1,171.6,600,224.9,0
setup,u_engine2,hout_*,514,314.1,hout_data[464],func SS,484.9,171.0,590,105.1,0
setup,u_engine2,cfg_* in,14,471.3,cfg_freeze,func SS,337.7,161.0,490,152.3,0
setup,u_engine2,cfg_* out,33,316.7,cfg_ring_data[24],func SS,469.3,184.0,640,170.7,0
setup,u_engine2,rst_n,1,660.6,rst_n,func SS,165.6,143.8,250,84.4,0
setup,u_engine2,scan in,4,403.3,scan_in[0],func SS,393.6,134.8,620,226.4,0
setup,u_engine2,scan_out,4,290.9,scan_out[2],func SS,371.0,308.1,540,169.0,0
setup,u_engine3,hin_*,514,348.9,hin_data[20],func SS,443.4,177.7,600,156.6,0
setup,u_engine3,hout_*,450,421.8,hout_data[2],func SS,372.6,175.6,590,217.4,0
setup,u_engine3,cfg_* in,14,595.3,cfg_offset[1],func SS,195.7,158.0,490,294.3,0
setup,u_engine3,cfg_* out,33,639.4,cfg_ring_valid,func SS,156.9,173.7,640,483.1,0
setup,u_engine3,rst_n,1,657.7,rst_n,func SS,166.8,145.5,250,83.2,0
setup,u_engine3,scan in,4,341.0,scan_in[3],func SS,449.1,179.8,620,170.9,0
setup,u_engine3,scan_out,4,381.8,scan_out[1],func SS,301.6,286.5,540,238.4,0
hold,u_engine0,hin_*,450,42.6,hin_data[100],func FF,12.8,43.7,0,12.8,0
hold,u_engine0,hout_*,514,45.8,hout_data[507],func SS,-4.3,116.3,-15,10.7,0
hold,u_engine0,cfg_* in,14,44.0,cfg_ring_address[5],func FF,12.9,39.0,0,12.9,0
hold,u_engine0,cfg_* out,33,47.6,cfg_ring_data[0],func SS,20.5,70.8,-15,35.5,0
hold,u_engine0,rst_n,1,48.4,rst_n,func FF,19.4,36.9,0,19.4,0
hold,u_engine0,scan in,4,153.8,scan_in[3],func FF,111.4,50.4,0,111.4,0
hold,u_engine0,scan_out,4,187.6,scan_out[2],func FF,122.9,93.3,0,122.9,0
hold,u_engine1,hin_*,514,47.5,hin_data[83],func FF,8.6,46.9,0,8.6,0
hold,u_engine1,hout_*,514,37.1,hout_data[25],func SS,-3.0,80.2,-15,12.0,0
hold,u_engine1,cfg_* in,14,59.6,cfg_ring_read,func FF,22.0,45.6,0,22.0,0
hold,u_engine1,cfg_* out,33,59.8,cfg_ring_data[0],func FF,40.2,27.6,-15,55.2,0
hold,u_engine1,rst_n,1,54.5,rst_n,func FF,24.7,37.8,0,24.7,0
hold,u_engine1,scan in,4,160.2,scan_in[0],func FF,135.1,33.1,0,135.1,0
hold,u_engine1,scan_out,4,236.6,scan_out[0],func FF,159.4,89.6,0,159.4,0
hold,u_engine2,hin_*,514,37.7,hin_data[385],func FF,3.6,42.3,0,3.6,0
hold,u_engine2,hout_*,514,58.5,hout_data[0],func SS,-8.7,108.2,-15,6.3,0
hold,u_engine2,cfg_* in,14,49.7,cfg_ring_address[6],func FF,18.2,39.5,0,18.2,0
hold,u_engine2,cfg_* out,33,142.0,cfg_ring_data[9],func FF,124.2,25.8,-15,139.2,0
hold,u_engine2,rst_n,1,46.7,rst_n,func FF,18.7,36.0,0,18.7,0
hold,u_engine2,scan in,4,116.2,scan_in[3],func FF,84.4,39.8,0,84.4,0
hold,u_engine2,scan_out,4,190.8,scan_out[0],func FF,147.6,84.8,0,147.6,0
hold,u_engine3,hin_*,514,45.7,hin_data[450],func FF,10.0,44.5,0,10.0,0
hold,u_engine3,hout_*,450,35.5,hout_data[201],func SS,-11.1,66.0,-15,3.9,0
hold,u_engine3,cfg_* in,14,45.7,cfg_ring_address[5],func FF,14.7,39.0,0,14.7,0
hold,u_engine3,cfg_* out,33,33.3,cfg_ring_data[6],func SS,-17.4,73.9,-15,-2.4,1
hold,u_engine3,rst_n,1,48.5,rst_n,func FF,18.3,38.3,0,18.3,0
hold,u_engine3,scan in,4,128.9,scan_in[1],func FF,78.1,82.1,0,78.1,0
hold,u_engine3,scan_out,4,160.2,scan_out[0],func FF,106.9,87.5,0,106.9,0
