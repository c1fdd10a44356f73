check,instance,group,ports,slack,port,scene,outside,inside,budget,margin,over
setup,u_engine0,hin_*,450,484.7,hin_data[191],func SS,279.5,155.6,600,320.5,0
setup,u_engine0,hout_*,514,287.1,hout_valid,func SS,457.5,225.4,590,132.5,0
setup,u_engine0,cfg_* in,14,551.6,cfg_freeze,func SS,238.0,180.5,490,252.0,0
setup,u_engine0,cfg_* out,33,536.8,cfg_ring_valid,func SS,277.0,156.3,640,363.0,0
setup,u_engine0,rst_n,1,627.7,rst_n,func SS,177.9,164.4,250,72.1,0
setup,u_engine0,scan in,4,389.0,scan_in[0],func SS,385.9,166.6,620,234.1,0
setup,u_engine0,scan_out,4,326.2,scan_out[3],func SS,403.5,240.3,540,136.5,0
setup,u_engine1,hin_*,514,305.0,hin_data[7],func SS,426.5,225.0,600,173.5,0
setup,u_engine1,hout_*,514,475.6,hout_valid,func SS,278.7,215.7,590,311.3,0
setup,u_engine1,cfg_* in,14,493.5,cfg_freeze,func SS,273.2,203.3,490,216.8,0
setup,u_engine1,cfg_* out,33,324.0,cfg_ring_valid,func SS,453.3,157.1,640,186.7,0
setup,u_engine1,rst_n,1,637.6,rst_n,func SS,171.7,160.7,250,78.3,0
setup,u_engine1,scan in,4,292.0,scan_in[3],func SS,469.4,208.6,620,150.6,0
setup,u_engine1,scan_out,4,223.0,scan_out[3],func SS,507.7,239.4,540,32.3,0
setup,u_engine2,hin_*,514,504.3,hin_data[393],func SS,278.7,182.9,600,321.3,0
setup,u_engine2,hout_*,514,214.2,hout_valid,func SS,528.5,227.3,590,61.5,0
setup,u_engine2,cfg_* in,14,429.9,cfg_freeze,func SS,369.0,171.1,490,121.0,0
setup,u_engine2,cfg_* out,33,321.7,cfg_ring_data[29],func SS,451.4,188.9,640,188.6,0
setup,u_engine2,rst_n,1,643.6,rst_n,func SS,171.1,155.3,250,78.9,0
setup,u_engine2,scan in,4,310.8,scan_in[1],func SS,475.6,183.6,620,144.4,0
setup,u_engine2,scan_out,4,385.3,scan_out[3],func SS,324.2,236.7,540,215.8,0
setup,u_engine3,hin_*,514,298.4,hin_data[45],func SS,432.4,239.2,600,167.6,0
setup,u_engine3,hout_*,450,352.4,hout_data[47],func SS,431.2,186.5,590,158.8,0
setup,u_engine3,cfg_* in,14,615.0,cfg_offset[1],func SS,180.8,148.2,490,309.2,0
setup,u_engine3,cfg_* out,33,661.3,cfg_ring_valid,func SS,156.5,152.2,640,483.5,0
setup,u_engine3,rst_n,1,645.7,rst_n,func SS,176.8,147.5,250,73.2,0
setup,u_engine3,scan in,4,350.8,scan_in[3],func SS,401.3,217.9,620,218.7,0
setup,u_engine3,scan_out,4,383.3,scan_out[3],func SS,347.8,238.9,540,192.2,0
hold,u_engine0,hin_*,450,45.9,hin_data[64],func FF,8.2,53.4,0,8.2,0
hold,u_engine0,hout_*,514,59.0,hout_data[509],func SS,6.1,117.2,-15,21.1,0
hold,u_engine0,cfg_* in,14,45.5,cfg_ring_address[5],func FF,10.8,43.9,0,10.8,0
hold,u_engine0,cfg_* out,33,66.8,cfg_ring_data[0],func SS,16.2,92.4,-15,31.2,0
hold,u_engine0,rst_n,1,55.9,rst_n,func FF,19.2,44.6,0,19.2,0
hold,u_engine0,scan in,4,123.6,scan_in[2],func FF,80.8,50.8,0,80.8,0
hold,u_engine0,scan_out,4,153.2,scan_out[2],func FF,92.9,68.3,0,92.9,0
hold,u_engine1,hin_*,514,65.7,hin_data[69],func FF,21.1,53.0,0,21.1,0
hold,u_engine1,hout_*,514,33.0,hout_data[349],func SS,-15.6,97.3,-15,-0.6,1
hold,u_engine1,cfg_* in,14,62.2,cfg_ring_read,func FF,25.0,45.3,0,25.0,0
hold,u_engine1,cfg_* out,33,66.0,cfg_ring_data[0],func FF,36.7,37.3,-15,51.7,0
hold,u_engine1,rst_n,1,55.8,rst_n,func FF,21.3,42.5,0,21.3,0
hold,u_engine1,scan in,4,166.3,scan_in[1],func FF,108.0,66.3,0,108.0,0
hold,u_engine1,scan_out,4,201.0,scan_out[0],func FF,134.4,89.2,0,134.4,0
hold,u_engine2,hin_*,514,49.3,hin_data[370],func FF,14.5,45.1,0,14.5,0
hold,u_engine2,hout_*,514,62.2,hout_data[30],func FF,35.3,35.3,-15,50.3,0
hold,u_engine2,cfg_* in,14,53.8,cfg_ring_address[6],func FF,19.0,42.8,0,19.0,0
hold,u_engine2,cfg_* out,33,90.0,cfg_ring_data[1],func FF,53.9,44.1,-15,68.9,0
hold,u_engine2,rst_n,1,53.3,rst_n,func FF,18.8,42.6,0,18.8,0
hold,u_engine2,scan in,4,152.7,scan_in[3],func FF,91.4,69.3,0,91.4,0
hold,u_engine2,scan_out,4,199.4,scan_out[0],func FF,130.6,85.1,0,130.6,0
hold,u_engine3,hin_*,514,56.6,hin_valid,func FF,17.7,90.1,0,17.7,0
hold,u_engine3,hout_*,450,38.6,hout_data[192],func SS,-11.3,73.5,-15,3.7,0
hold,u_engine3,cfg_* in,14,49.6,cfg_ring_address[1],func FF,14.8,42.8,0,14.8,0
hold,u_engine3,cfg_* out,33,37.4,cfg_ring_data[1],func SS,-13.9,80.4,-15,1.1,0
hold,u_engine3,rst_n,1,55.8,rst_n,func FF,24.4,39.3,0,24.4,0
hold,u_engine3,scan in,4,139.4,scan_in[2],func FF,99.2,48.2,0,99.2,0
hold,u_engine3,scan_out,4,153.3,scan_out[2],func FF,92.6,68.7,0,92.6,0
