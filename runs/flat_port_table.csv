check,instance,group,ports,slack,port,scene,outside,inside,budget,margin,over
setup,u_engine0,hin_*,450,474.4,hin_data[193],func SS,321.3,135.4,600,278.7,0
setup,u_engine0,hout_*,514,302.5,hout_valid,func SS,482.7,184.8,590,107.3,0
setup,u_engine0,cfg_* in,14,546.4,cfg_freeze,func SS,263.2,160.4,490,226.8,0
setup,u_engine0,cfg_* out,33,418.5,cfg_ring_valid,func SS,382.7,168.8,640,257.3,0
setup,u_engine0,rst_n,1,624.0,rst_n,func SS,180.9,165.1,250,69.1,0
setup,u_engine0,scan in,4,381.5,scan_in[1],func SS,395.0,193.5,620,225.0,0
setup,u_engine0,scan_out,4,407.1,scan_out[1],func SS,322.6,240.2,540,217.4,0
setup,u_engine1,hin_*,514,336.9,hin_data[379],func SS,463.6,169.5,600,136.4,0
setup,u_engine1,hout_*,514,314.1,hout_data[413],func SS,403.9,251.9,590,186.1,0
setup,u_engine1,cfg_* in,14,462.1,cfg_freeze,func SS,337.8,170.1,490,152.2,0
setup,u_engine1,cfg_* out,33,340.6,cfg_ring_data[31],func SS,443.6,185.8,640,196.4,0
setup,u_engine1,rst_n,1,663.3,rst_n,func SS,152.8,153.9,250,97.2,0
setup,u_engine1,scan in,4,288.4,scan_in[3],func SS,513.6,168.0,620,106.4,0
setup,u_engine1,scan_out,4,256.5,scan_out[2],func SS,419.1,294.5,540,120.9,0
setup,u_engine2,hin_*,514,352.1,hin_data[414],func SS,450.9,167.0,600,149.1,0
setup,u_engine2,hout_*,514,296.3,hout_valid,func SS,489.1,184.6,590,100.9,0
setup,u_engine2,cfg_* in,14,438.7,cfg_freeze,func SS,338.1,193.1,490,151.9,0
setup,u_engine2,cfg_* out,33,298.3,cfg_ring_data[15],func SS,487.2,184.4,640,152.8,0
setup,u_engine2,rst_n,1,633.1,rst_n,func SS,178.7,158.2,250,71.3,0
setup,u_engine2,scan in,4,356.9,scan_in[0],func SS,457.1,156.0,620,162.9,0
setup,u_engine2,scan_out,4,333.6,scan_out[2],func SS,359.1,277.3,540,180.9,0
setup,u_engine3,hin_*,514,353.2,hin_data[5],func SS,441.0,175.8,600,159.0,0
setup,u_engine3,hout_*,450,366.9,hout_data[272],func SS,415.9,185.0,590,174.1,0
setup,u_engine3,cfg_* in,14,441.8,cfg_freeze,func SS,368.6,159.6,490,121.4,0
setup,u_engine3,cfg_* out,33,646.1,cfg_ring_valid,func SS,161.6,162.3,640,478.4,0
setup,u_engine3,rst_n,1,627.5,rst_n,func SS,178.7,163.9,250,71.3,0
setup,u_engine3,scan in,4,389.5,scan_in[2],func SS,435.0,145.4,620,185.0,0
setup,u_engine3,scan_out,4,437.4,scan_out[1],func SS,295.8,236.8,540,244.2,0
hold,u_engine0,hin_*,450,37.7,hin_data[184],func FF,4.5,44.2,0,4.5,0
hold,u_engine0,hout_*,514,60.7,hout_data[368],func SS,19.5,108.4,-15,34.5,0
hold,u_engine0,cfg_* in,14,49.2,cfg_ring_address[1],func FF,15.7,41.5,0,15.7,0
hold,u_engine0,cfg_* out,33,46.1,cfg_ring_data[0],func SS,1.1,74.2,-15,16.1,0
hold,u_engine0,rst_n,1,57.1,rst_n,func FF,18.7,46.3,0,18.7,0
hold,u_engine0,scan in,4,151.5,scan_in[3],func FF,79.7,80.7,0,79.7,0
hold,u_engine0,scan_out,4,153.1,scan_out[0],func FF,108.1,53.0,0,108.1,0
hold,u_engine1,hin_*,514,41.4,hin_data[216],func FF,5.6,61.3,0,5.6,0
hold,u_engine1,hout_*,514,46.9,hout_data[143],func SS,7.0,95.4,-15,22.0,0
hold,u_engine1,cfg_* in,14,60.6,cfg_ring_read,func FF,26.9,41.7,0,26.9,0
hold,u_engine1,cfg_* out,33,70.4,cfg_ring_data[0],func FF,49.9,28.5,-15,64.9,0
hold,u_engine1,rst_n,1,45.4,rst_n,func FF,12.0,41.4,0,12.0,0
hold,u_engine1,scan in,4,178.0,scan_in[1],func FF,104.3,81.7,0,104.3,0
hold,u_engine1,scan_out,4,193.7,scan_out[0],func FF,151.8,49.8,0,151.8,0
hold,u_engine2,hin_*,514,35.9,hin_data[1],func FF,1.4,43.6,0,1.4,0
hold,u_engine2,hout_*,514,78.1,hout_data[0],func FF,46.4,39.7,-15,61.4,0
hold,u_engine2,cfg_* in,14,50.3,cfg_ring_address[3],func FF,16.8,41.5,0,16.8,0
hold,u_engine2,cfg_* out,33,116.7,cfg_ring_data[0],func FF,95.5,29.1,-15,110.5,0
hold,u_engine2,rst_n,1,68.3,rst_n,func FF,27.8,48.6,0,27.8,0
hold,u_engine2,scan in,4,112.7,scan_in[2],func FF,85.8,34.9,0,85.8,0
hold,u_engine2,scan_out,4,184.8,scan_out[0],func FF,140.3,52.4,0,140.3,0
hold,u_engine3,hin_*,514,51.6,hin_valid,func FF,16.1,95.2,0,16.1,0
hold,u_engine3,hout_*,450,36.9,hout_data[192],func SS,-8.8,71.3,-15,6.2,0
hold,u_engine3,cfg_* in,14,49.0,cfg_ring_address[7],func FF,16.6,40.7,0,16.6,0
hold,u_engine3,cfg_* out,33,35.1,cfg_ring_data[23],func SS,-15.6,68.3,-15,-0.6,1
hold,u_engine3,rst_n,1,59.9,rst_n,func FF,20.6,47.3,0,20.6,0
hold,u_engine3,scan in,4,146.8,scan_in[3],func FF,96.8,86.1,0,96.8,0
hold,u_engine3,scan_out,4,148.4,scan_out[0],func FF,104.1,52.3,0,104.1,0
